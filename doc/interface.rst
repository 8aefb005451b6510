.. ============================================================================
.. interface.rst              Ferrara-CCE ports and registers
.. ============================================================================

========================================
Ferrara-CCE Interface Specification
========================================

1. Ports
========

Every input except the clocks, resets and scan controls is captured in a
register, and every output is driven by a register. The ports are listed in
the table below.

The two clocks are asynchronous. A figure given at the rated clocks holds
with each clock within 0.3% of its rated frequency and at any phase between
them, so that two ``apb_pclk`` periods may be a little longer or shorter
than nine ``clk`` periods, and with either outcome of a synchronizer whose
input changes at its clock's edge.

.. table:: Ports

   ===============  ===  =====  ====  ==============================================
   Port             Dir  Width  Edge  Meaning
   ===============  ===  =====  ====  ==============================================
   clk              in   1      west  core clock, 900 MHz
   rst_n            in   1      west  core reset, active low, synchronized inside
   ack_valid        in   1      west  ACK offered
   ack_ready        out  1      west  ACK taken at this edge if valid
   ack_flow         in   10     west  flow index
   ack_seq          in   24     west  acknowledged sequence number
   ack_snd_nxt      in   24     west  next sequence number to send
   ack_hops         in   3      west  hop count, 0 to 5
   ack_hop          in   320    west  five hop records
   apb_pclk         in   1      west  APB clock, 200 MHz
   apb_presetn      in   1      west  APB reset, active low, synchronized inside
   apb_psel         in   1      west  APB select
   apb_penable      in   1      west  APB enable
   apb_pwrite       in   1      west  APB write
   apb_paddr        in   12     west  APB byte address
   apb_pwdata       in   32     west  APB write data
   apb_prdata       out  32     west  APB read data
   apb_pready       out  1      west  APB ready
   apb_pslverr      out  1      west  APB error
   scan_en          in   1      west  scan shift enable
   scan_mode        in   1      west  test mode
   scan_in          in   8      west  scan chain inputs
   scan_out         out  8      west  scan chain outputs
   upd_valid        out  1      east  rate update valid
   upd_flow         out  10     east  flow index of the update
   upd_window       out  24     east  window in bytes
   ===============  ===  =====  ====  ==============================================

Hop record i lies at ``ack_hop[64i+63:64i]`` with the fields below.

.. table:: Hop record

   =========  ========  ==============================
   Bits       Field     Meaning
   =========  ========  ==============================
   63:60      speed     index of RATE_RECIP, QUEUE_RECIP
   59:36      ts        timestamp in ns
   35:16      bytes     bytes transmitted
   15:0       queue     queue length in bytes
   =========  ========  ==============================

Records at and above the hop count are ignored, and may hold any value.

2. ACK Bus
==========

An ACK is transferred at a rising edge of ``clk`` at which ``ack_valid`` and
``ack_ready`` are both 1. ``ack_ready`` is never 1 in two consecutive cycles,
so at most one ACK is taken every two cycles. A source may hold ``ack_valid``
and the ACK stable until it is taken, or change them in any cycle, because
only the values at the transfer edge count.

``ack_ready`` is 0 while the core is in reset, during the sweep that follows
it, until the configuration is loaded and for 16 cycles after that, while a
commit is drained and loaded, and for one slot for each FLOW_CLEAR. It is 1
in every other cycle of phase B, whether ``ack_valid`` is 1 or not.

3. Rate-Update Bus
==================

For each ACK that is not dropped, ``upd_valid`` is 1 for exactly one cycle,
with ``upd_flow`` and ``upd_window`` holding the flow and W of that ACK.
There is no backpressure. Updates leave in the order in which their ACKs were
taken. The update register is loaded at the 40th rising edge after the edge
that took the ACK. ``upd_flow`` and ``upd_window`` are valid only while
``upd_valid`` is 1.

4. Flow State Rules
===================

The window of every update equals that of a model that processes the taken
ACKs one at a time, in order, with the rules of the Ferrara-CCE Specification,
section 4. This holds whatever the distance between two ACKs of one flow,
including ACKs of one flow in consecutive slots and any pattern of empty slots
between them. The cases where requests meet on one flow or one resource are
settled below.

.. table:: Outcomes where requests meet

   ===============================================  ================================================
   Case                                             Outcome
   ===============================================  ================================================
   two ACKs of one flow, any distance               the later one sees every result of the earlier
   ACKs of one bank 19 and 20 slots apart           no access is lost, each sees the state in order
   FLOW_CLEAR and an ACK of its flow taken before   that ACK is processed on the old state and sends
   the clear's slot                                 its update. The clear then takes effect.
   FLOW_CLEAR and ACKs of its flow taken after the  the first such ACK is the flow's first ACK
   clear's slot
   COMMIT and ACKs taken before the core stops      processed with the old configuration
   accepting
   COMMIT and ACKs taken after ``ack_ready`` rises  processed with the new configuration
   again
   two COMMITs                                      the second waits until the first has completed
   configuration write during a load                waits until the load has completed
   ===============================================  ================================================

The core stops accepting ACKs within 8 ``clk`` cycles after it sees the commit
request, which follows a COMMIT write by at most 3 ``pclk`` and 3 ``clk``
cycles. Whether an ACK offered in that interval is taken before or after the
load is free. At the rated clocks a commit holds ``ack_ready`` at 0 for at
most 67 consecutive ``clk`` cycles, or 69 where a FLOW_CLEAR that waited for
the commit takes the first slot after it.

5. APB Interface
================

5.1 Transfers
-------------

The APB port follows APB (AMBA 3) with 32-bit words. A transfer that does not
wait has exactly two wait states, because the inputs are captured in registers
and the response is driven by registers. Only the word address counts, so
``apb_paddr[1:0]`` is ignored. An error response (``apb_pslverr`` 1 with
``apb_pready``) writes nothing. Reads of write-only fields return 0.

5.2 Register map
----------------

The registers are listed below. The reset values are those after an APB reset.

.. table:: Register map

   ========  ============  ====  ==========  =========================================
   Address   Name          Type  Reset       Contents
   ========  ============  ====  ==========  =========================================
   0x000     CTRL          W     0           bit 0 COMMIT
   0x004     STATUS        R     0           bit 0 core ready, bit 1 commit pending,
                                             bit 2 clear pending
   0x008     DROP_COUNT    R     0           dropped ACKs since the core reset
   0x00C     FLOW_CLEAR    W     0           bits 9:0 flow index
   0x010     BASE_RTT      RW    10000       bits 23:0, ns, not 0
   0x014     TARGET_U      RW    3891        bits 15:0, Q4.12, not 0
   0x018     ADD_STEP      RW    2000        bits 23:0, bytes
   0x01C     STAGE_LIMIT   RW    5           bits 3:0
   0x020     INIT_WINDOW   RW    250000      bits 23:0, bytes
   0x040     RATE_RECIP    RW    0           16 words, bits 15:0, Q0.16,
                                             entry k at 0x040 + 4k
   0x080     QUEUE_RECIP   RW    0           16 words, bits 31:0, Q0.32,
                                             entry k at 0x080 + 4k
   ========  ============  ====  ==========  =========================================

Unused bits read as 0 and are ignored on a write. A transfer to any other
address, a write to a read-only register, a write to BASE_RTT or TARGET_U whose
field is 0 and a FLOW_CLEAR with a flow index of FLOWS or more give an error
response. After an APB reset DROP_COUNT reads 0 until its first sample from the
core arrives. STATUS bits 0 and 2 show the state of the core, so the reset
value of STATUS holds only until that state has crossed into the APB domain.

5.3 Configuration and COMMIT
----------------------------

The configuration registers (BASE_RTT to QUEUE_RECIP) take effect in the core
only when they are loaded. A load happens at the end of every core reset and
on every COMMIT. Writing CTRL with bit 0 set starts a commit: the core stops
accepting ACKs, lets its pipeline drain, loads all configuration registers at
once and accepts ACKs again. STATUS bit 1 is 1 from the write until the load
has completed, and falls once that has crossed into the APB domain. At the
rated clocks a read that ends at one of the first four rising edges of
``pclk`` after ``ack_ready`` rises again can still return it at 1. A COMMIT
write does not wait, unless a commit is already pending, in which case it
waits until that commit has completed. Configuration writes wait
(``apb_pready`` low) only while a load is in progress.

A COMMIT written while core ready is 0 does not wait and starts nothing,
because the load at the end of the core reset will take the values.

5.4 FLOW_CLEAR
--------------

A write to FLOW_CLEAR returns the flow to the unseen state. The access ends
(``apb_pready`` 1) once the clear has entered the core's pipeline, within one
slot of the core seeing the request while it accepts ACKs, plus the
synchronizers in both directions. At the rated clocks, while the core accepts
ACKs and no commit is pending, the access has at most six wait states. A
request seen in the 16 cycles before ``ack_ready`` first rises waits for them
and takes the first or second slot after them. The clear takes effect in its
slot, the phase B cycle in which ``ack_ready`` stays 0 for it, which lies
between the write and the end of the access. An ACK of the flow taken before
the slot is processed on the old state, and the first one taken after it is
the flow's first ACK. While a commit is being drained the clear waits for it.
A FLOW_CLEAR written while core ready is 0 does not wait, and one pending when
core ready falls ends then, because the sweep at the end of the core reset
clears every flow.

5.5 DROP_COUNT
--------------

DROP_COUNT counts the ACKs dropped for a flow index of FLOWS or more or a hop
count above 5. It is a 32-bit count that wraps and is cleared by a core reset.
The register is sampled from the core continuously through its own handshake,
so a read returns a count at most 40 ``pclk`` cycles old. A read that ends at
the sixth or a later rising edge of ``pclk`` after ``rst_n`` falls returns 0
until core ready rises again after the reset, and the count then starts from
0.

6. Resets
=========

The two resets are independent. Each is synchronized into its own domain and
is active at the core or APB registers from the second rising edge of its
clock after the reset pin falls until the second rising edge after it rises.
Edge counts from a change of a reset pin take the change to be sampled by the
first rising edge of the pin's clock after it. A change at an edge, or just
before it within the synchronizer's setup time, may be sampled by that edge or
the next one, and a count of edges of the pin's own clock from that change can
then be one lower or higher.
The APB port stays in reset two ``pclk`` cycles longer, until its
configuration registers have left reset (Ferrara-CCE Specification, section
8.3). An access whose response is already under way when ``apb_presetn``
falls can still end at one of the first three rising edges of ``pclk`` after
the fall, even where the pin has risen again. From the fourth edge after the
fall, ``apb_pready`` and ``apb_pslverr`` are 0 until at least the fourth
rising edge after ``apb_presetn`` rises.

.. table:: Effect of each reset alone

   ==========================  =========================================================
   Reset                       Effect
   ==========================  =========================================================
   ``rst_n`` alone             ACKs in flight are lost and their updates are not sent.
                               ``ack_ready`` and ``upd_valid`` can still be 1 in the two
                               cycles after the first rising edge of ``clk`` that samples
                               ``rst_n`` low. An ACK taken at the end of either cycle is
                               lost with those in flight, and an update in them is that
                               of an earlier ACK. Both are 0 from the third cycle.
                               All flows become unseen. The sweep takes 256 slots, then
                               the configuration registers are loaded, core ready rises
                               and ``ack_ready`` follows 16 cycles later. At the rated
                               clocks ``ack_ready`` first rises at the 543rd to 549th
                               rising edge of ``clk`` after ``rst_n`` rises, or, where an
                               APB reset holds up the boot's load, at the 37th to 44th
                               after ``apb_presetn`` rises, if that is later. An APB
                               reset that begins after core ready has risen does not
                               delay it. A FLOW_CLEAR seen before then can take the
                               first slot, which delays it by two cycles, and a COMMIT
                               that starts a commit before then delays it until that
                               commit's load has completed. DROP_COUNT is 0.
                               The APB registers keep their values. A pending COMMIT or
                               FLOW_CLEAR completes at once.
   ``apb_presetn`` alone       The APB registers return to their reset values. An access
                               in progress is abandoned. The core keeps its copy of the
                               configuration and its flow state, and ACK traffic goes on.
                               A commit in progress is abandoned, or completes with the
                               values from before the reset. A FLOW_CLEAR in progress
                               may or may not take effect, and is settled either way
                               17 ``clk`` cycles after ``apb_presetn`` rises.
   ==========================  =========================================================

Apart from those first cycles, a port takes nothing while its domain is in
reset. ``ack_ready`` is 0, and ``apb_pready`` is 0 so that an access started
during the reset, or in the first cycle after it, ends only once the APB
registers are out of reset.

7. Scan
=======

In functional use ``scan_en`` and ``scan_mode`` must be 0. With ``scan_mode``
1 the macros' chip enables are held low. With ``scan_en`` 1 every flip-flop
shifts, ``scan_in[k]`` feeds chain k and ``scan_out[k]`` is its last stage.
The chains invert, because the library's scan flip-flop has only an inverted
output, so a pattern appears at ``scan_out`` inverted where a chain has an
odd number of stages.

In functional use ``scan_in`` may change at any time and has no effect on any
other output or register, and ``scan_out`` shows the inverted state of each
chain's last flip-flop and carries no defined value: a system reads it only
in scan shift. In functional use both are timed against ``clk`` with the
budgets of the ACK bus; scan shift times them with the tester's.
