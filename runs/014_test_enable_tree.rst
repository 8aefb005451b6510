.. ============================================================================
.. 014_test_enable_tree.rst    Run 14: test enable tree, scan output repeaters
.. ============================================================================

=======================================================
Run 14: Test Enable Tree, Scan Output Repeaters, Signed Off
=======================================================

``make eco`` of commit fa9d711, 8 threads. The synthesis, floorplan and
placement databases are those of run 13, whose inputs are unchanged (the
stage hashes matched), and every stage from the clock tree on ran anew. The
views, own checks and sign-off runs are those of commit 2709519, whose flow
inputs are those of fa9d711. The run answers the two misses of run 13 and
the Liberty model check.

Changes
=======

* **Test enable tree.** After the clock gates are split, the 1,195 SE pins of
  the copies leave the placement's buffers of ``scan_en`` and get a tree of
  their own: 123 leaf buffers of at most 24 pins within 40 um under 8 branch
  buffers. In run 13 the repairs had strung them on a chain of BUFx24 cells
  with up to 92 pins each, and the far pins saw 337 ps at FF.
* **Registers off inner tree nets.** A register that the tree builder hangs
  on a net that also drives tree buffers moves to the nearest register leaf.
  Two did: the core reset synchronizer's first stage, 24 um, and one lane
  register, 7 um. The first had 71.35 ps of clock slew at TT in run 13.
* **Scan output repeaters** in the ECO. Six scan outputs end 128 to 247 um
  from their pins on the west edge, and get 23 BUFx4f repeaters about every
  60 um. In run 13 the long port wires put ``scan_out[4]`` and
  ``scan_out[6]`` 11 ps off their timing models at FF.
* **Early timing models.** Each corner's views gain an early Liberty model,
  which the model check reads as the minimum library. The late model's
  clock-to-output tables hold the late delays only, while OpenSTA loads early
  paths with the low end of each pin's capacitance range, so the block's
  early clock-to-output is up to 25 ps shorter at SS.

A first start of the ECO ran the ECO script of e9311ed, without the scan
output repeaters, and was stopped after six minutes in its repair.

A later commit shortens one comment in ``flow/cts.tcl``. That changes the
tree stage's hash, so a rebuild from it runs the tree stage and every stage
after it again, from the same commands.

Flow
====

.. table:: Stages (flow's own figures; setup at SS, hold at FF)

   ========================  ===========  ===========  =============================================
   Stage                     Setup (ps)   Hold (ps)    Notes
   ========================  ===========  ===========  =============================================
   clock tree and repair     +0.51        +4.31        12,768 hold buffers, 47 scan hold pads
   global route and repair   +0.25        +15.0        0 overflow, 19.2% of resources, 796,500 um;
                                                       206 slew buffers, 603 hold buffers
   detailed route            --           --           0 violations, 45.5 min, 36.2 GB peak
   final report              +16.85       +2.62
   ECO                       +17.60       +11.18       23 scan output repeaters, 25 clock gates made
                                                       ICGx3, 36 slew buffers, 798 hold buffers,
                                                       0 scan pads; 7 router iterations to 0, 57 min
   ========================  ===========  ===========  =============================================

Sign-off
========

The first ``signoff run signoff/ferrara_cce.toml --record`` ended ``SIGNOFF
FAIL`` with 26 checks passing. Electrical and clocks failed only because
their pending rows matched nothing: no pin is over the slew limit at any
corner (worst 284.3 ps at SS against 320), and the worst clock pin slew at
TT is 58.74 ps against 60. The pending list was then removed, and the
second full run on the same block (35 min, 8 threads) ended::

   SIGNOFF PASS ferrara_cce: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Its figures are those of ``signoff.csv``.

.. table:: Sign-off figures (run 14)

   ==================================  ===================================================
   Item                                Figure
   ==================================  ===================================================
   setup, func and shift               +17.6 ps at SS, the worst of all corners
   hold, func and shift                +11.2 ps at FF
   slew and capacitance                0 pins over at SS, TT and FF
   clock pin slew at TT                58.74 ps, ``u_slot_context/g_stage[19].snd_nxt[3]``
   port skew at SS, clk                17.2 ps (limit 55.6)
   static IR drop                      0.55% VDD, 0.53% VSS
   power at the workload               55.9 mW
   DRC, LVS                            pass
   ==================================  ===================================================

The worst paths are in ``014_worst_paths.txt`` and the layout in
``pictures/route_run14.png``.

Own checks
==========

.. table:: Own checks on the repaired block (run 14)

   ==============================  =====================================================  ======
   Check                           Figure                                                 Result
   ==============================  =====================================================  ======
   clock report, clk, SS           insertion 345.7 ps, skew 50.7 ps                       pass
   clock report, clk, TT           insertion 271.4 ps, skew 40.7 ps                       pass
   clock report, clk, FF           insertion 231.6 ps, skew 35.9 ps                       pass
   clock report, pclk, SS          insertion 204.6 ps, skew 22.4 ps                       pass
   SLVT share                      15.3% of 125,763 cells                                 pass
   scan shift simulation           8 chains of 1,746 to 1,747 stages on the final         pass
                                   netlist
   reset X check                   no unknown control output                              pass
   Liberty models against block    1,024 figures a corner, largest difference 1.3 ps      pass
                                   at SS, 1.2 ps at TT and FF
   stacked copies                  0 new DRC markers of 64,809 in the pair, 0 contacts,   pass
                                   0 supply shorts, nearest shapes 0.972 um (M4); LVS
                                   of the pair not run (no LVS deck), 46 min
   ==============================  =====================================================  ======

Against run 13 the model check went from 70, 44 and 31 figures off to none.
Two margins are narrow and are watched: the clock insertion at SS (4.3 ps
under 350) and the clock pin slew at TT (1.26 ps under 60).
