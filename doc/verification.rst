.. ============================================================================
.. verification.rst           Testbench runs and known gaps
.. ============================================================================

==============================
Ferrara-CCE Verification
==============================

1. Testbench
============

The testbench (``tb/ferrara_cce_tb.v``) drives the ports only and compares
every update, in order, with the output of the Python reference model
(``model/cce_model.py``), whose vectors ``model/make_cases.py`` writes to
``tests/cases``. Both were written from the Ferrara-CCE Specification and the
Ferrara-CCE Interface Specification. The runs are listed below.

.. table:: Testbench runs

   =================  ==========================================================
   Run                Covers
   =================  ==========================================================
   ``workload``       640 ACKs at full rate over 96 flows in both banks,
                      throughput and power activity
   ``clear``          FLOW_CLEAR against an ACK of its flow in flight, reuse of
                      the flow, refused indices, a clear during a commit, and
                      22 episodes with an APB reset from the setup phase of
                      the FLOW_CLEAR write to after its access
   ``distance``       ACKs of one flow at every distance from 1 to 21, hop 4
                      the bottleneck
   ``distance_gaps``  the same distances with empty slots and other flows
                      between
   ``bank``           ACKs of one bank 19 and 20 slots apart, same and other
                      flows
   ``commit``         COMMIT in mid-traffic, writes during a load, two COMMITs
   ``reset_commit``   COMMIT before, during and just after a core reset
   ``core_reset``     core reset in mid-traffic, access in the first cycle
                      after it, a clear pending at the reset
   ``apb_reset``      APB reset in mid-traffic and during a commit, access in
                      the first cycle after it, and 21 commit episodes with
                      the reset from the COMMIT write to after the load
   ``errors``         saturation, wrap, zero differences, drops, stage limit,
                      quotient truncation in every lane
   ``registers``      reset values, error responses, field widths
   ``drop_reset``     DROP_COUNT read back to back across eight core resets of
                      300 to 1,000 ``pclk`` cycles, the fall at eight offsets
                      over one read, and drops counted from 0 after each boot
   =================  ==========================================================

An APB reset during a commit may leave the core with the configuration from
before the commit or with the committed one (Ferrara-CCE Interface
Specification, section 6). In each commit episode of the ``apb_reset`` run
the core holds one configuration and the registers another, differing in
every scalar field and in the reciprocals of the two speed codes in use. The
reset pin falls as the COMMIT write completes, at each of the twelve ``pclk``
cycles after the access, at six of them again with the write issued two
``clk`` cycles later, and twice well after the load. The model computes every
update of the episode under both configurations, and the generator adds ACKs
until the reset values and every load with one field changed or reset give
other windows than either. The bench takes the side of the first update that
tells the two apart and fails any later update of the episode that leaves it.
Each episode also reads the written registers back at their reset values, and
uses flows of its own, which are not used again.

An APB reset during a FLOW_CLEAR may leave the flow cleared or with its
state, and every other flow must keep its state (Ferrara-CCE Interface
Specification, section 6). Each clear episode of the ``clear`` run gives a
flow three ACKs and writes FLOW_CLEAR to it. The reset pin falls at a
``pclk`` falling edge counted from the setup phase of the write, as listed
below, and stays low for four ``pclk`` cycles. The requester is reset with
the port, so it drops an access that has not ended when the pin falls.

.. table:: Reset edges of the clear episodes

   ============  ==========================================================
   Edges         Position of the reset
   ============  ==========================================================
   1             before the access phase
   2 to 7        while the request crosses, up to the edge at which
                 ``apb_pready`` is seen (edge 7 with the present RTL)
   8 to 12       just after the access has ended
   16, 24        well after the access
   2 to 9        again, with no ACK offered during the crossing
   ============  ==========================================================

The model computes every update of the episode with the flow kept and with
it cleared. Once any clear still in the synchronizers has entered the core
or been dropped, the flow takes three ACKs, each of which gives another
window on the two sides. The bench takes the side of the first update that
tells them apart, fails any later update that leaves it, and fails a flow
that kept its state although its access ended before the reset. ACKs of
other flows in the same stretch, flow 0 among them because 0 is the reset
value of the clear's index, are held to the model alone. The first access
after the reset is a FLOW_CLEAR of another flow of the episode, whose next
ACKs must be first ACKs, and the registers written before the episode read
their reset values afterwards. With the present RTL the reset at edge 1
leaves the flow with its state and the other 21 episodes clear it. The
episodes have been run in the sign-off's bench, coverage, mutant and
gate-level checks (runs 15 and 16).

A DROP_COUNT read returns a count at most 40 ``pclk`` cycles old, and a
core reset clears the count (Ferrara-CCE Interface Specification, sections
5.5 and 6). In each episode of the ``drop_reset`` run the bench reads
DROP_COUNT back to back from before the fall of ``rst_n`` until 160 ``pclk``
cycles after its release, and no dropped ACK is taken meanwhile. A read that
starts 43 or more ``pclk`` edges after the fall (the 40 cycles and the
synchronizers) must return 0. An earlier read may return the count from
before the reset or 0.

The drop count crosses from the core to the register file under the drop
handshake (Ferrara-CCE Specification, section 8.2), which a test at the ports
cannot watch. The own check ``make drop-check`` (``tb/drop_handshake_tb.v``,
in Verilator) places 1,600 core resets against that handshake. The fall of
``rst_n`` steps from 0 to 49.875 ns after a rise of the register file's
request in 125 ps steps, which covers more than one handshake period
(30 ns), at each of four ``pclk`` phases a quarter of a ``clk`` period
apart. At every rising edge of ``pclk`` at which the register file holds the
request and sees the acknowledgment, the core's count register must not
have changed since the edge before. The check also reads DROP_COUNT by the
rule of the ``drop_reset`` run and, after each boot, reads back the new drops
exactly. It ends with ``DROP HANDSHAKE PASS`` or ``DROP HANDSHAKE FAIL``, and
the target fails unless the run ends cleanly with the pass line.

A four-state run in Icarus (``scripts/xcheck_reset.py``) starts every
register unknown and checks that no control output is unknown after reset.

The bench holds ``scan_en`` and ``scan_mode`` at 0 and drives ``scan_in``
with a pattern of its own that changes every cycle, so a path from
``scan_in`` into the function would show as a mismatch against the model.
In RTL the scan ports are not connected; the pattern reaches the scan
multiplexers only in the gate-level runs on the final netlist.

Sign-off run 11 (commit a08d516) ran the bench on the synthesized and the
final netlist (22 of 22 runs pass), and compared the final netlist, with the
scan controls at 0, with the synthesized netlist (every point proved) and
with the RTL: 42,873 of 42,875 compare points are proved, and two
(``u_core_ctrl.clear_flow[9]`` and ``u_regs.apb_clear_flow[9]``) rest on
random runs of 20,000 cycles only. The sign-off of run 11a (the block after
the ECO stage) repeated these with the same results. The scan shift
simulation (``scripts/scan_shift_sim.py``) shifted a pattern through all
eight chains of the final netlists of runs 11 and 11a and checked it at
``scan_out``.

2. Surviving Mutants
====================

Two mutants of the sign-off's draw survive, and no test at the ports can
catch them, for the reasons below. Both stay listed.

* The sweep's data for macro C with one bit inverted. After the sweep every
  flow is unseen, and the first ACK of an unseen flow replaces every field
  of C before any later ACK reads it, so the swept contents of C are never
  used.
* The start condition of a clear request stuck at 1. It lets a clear left
  pending across a short core reset be taken in the first slot after the
  reset, when every flow is unseen anyway, and lets a request that arrives
  in the 16 cycles before ``ack_ready`` rises take the first slot instead of
  the second, which the interface leaves free.

3. Known Gaps
=============

The following are not tested:

* the wrap of DROP_COUNT
* FLOWS other than 512
* the scan outputs in functional use, which the interface leaves undefined
* two compare points of the RTL-to-netlist check, which rest on random
  cycles rather than a proof (above)
