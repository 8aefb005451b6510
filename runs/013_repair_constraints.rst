.. ============================================================================
.. 013_repair_constraints.rst  Run 13: repair constraints, kit grid rails
.. ============================================================================

==========================================================
Run 13: Scan Shift Hold in the Flow, Grid Rails on M1 and M2
==========================================================

``make eco`` of commit bd0d1d9 from a clean build folder, 8 threads, then
the full sign-off with the checks of commit 8050a9b. The flow inputs are
those of bd0d1d9; later commits changed only the bench, documents and
scripts that the flow does not read. The run follows from the three
failures of run 11a.

Changes
=======

* **Power grid.** The rails run on M1 and M2 with M1-M2 and M2-M5 connects,
  as in the kit's own grid, in place of stacks from the M1 rails straight to
  the M5 straps, whose V1 cuts broke V1.S.3 (179 markers in run 11a).
* **Repair constraints.** The flow and the ECO time a copy of the functional
  constraints (``flow/repair_sdc.tcl``) with the scan controls free and the
  scan ports' shift-mode minimum delays. A scan port's budget against the
  other clock is hidden by the functional clock-to-clock hold false paths,
  so it is carried by the same clock's reference, offset by the difference
  of the two mean arrivals. This is why run 11a's ECO saw ``scan_in[5]`` met
  while the sign-off found it 82.2 ps short.
* **Scan hold padding.** ``repair_timing -hold`` stopped with RSZ-0064 and
  left six chains' first stages 56 to 103 ps short after the tree.
  ``flow/scan_hold.tcl`` pads each short scan port path with BUFx2 cells
  (47 after the tree, 0 needed in the ECO).
* **Scan input buffers** at stitching, and **slew and capacitance margins**
  of 20% in the flow and the ECO.

Two trials were stopped and are part of this record. The first failed in
global placement (EST-0104, the scan input buffers were inserted before
parasitics were estimated). The second wrote the clock-to-clock hold false
paths onto the D pins that ``all_registers`` found; read before the
registers were traced, the empty collection became a hold false path from
both clocks, and the tree stage repaired no hold at all (worst hold slack
INF). It was stopped in detailed routing.

Flow
====

.. table:: Stages (flow's own figures; setup at SS, hold at FF)

   ========================  ===========  ===========  =============================================
   Stage                     Setup (ps)   Hold (ps)    Notes
   ========================  ===========  ===========  =============================================
   placement, resized        -59.4        -17.7        run 11: -152.0 in the same report
   clock tree and repair     +0.51        +4.31        12,769 hold buffers, 47 scan hold pads
   global route and repair   +2.23        +15.0        0 overflow, 19.2% of resources, 795,277 um;
                                                       228 slew buffers, 670 hold buffers
   detailed route            --           --           7 iterations to 0 violations, 45.5 min,
                                                       36.4 GB peak
   final report              +14.30       +2.92
   ECO                       +14.00       +12.70       29 clock gates made ICGx3, 37 slew buffers,
                                                       876 hold buffers, 0 scan pads; every signal
                                                       net routed again (7 iterations to 0), 56 min
   ========================  ===========  ===========  =============================================

The repaired block holds 125,783 standard cells without fill and taps (vt
share report) and 16,681.7 um2 of cell area (sign-off).

Sign-off
========

``signoff run signoff/ferrara_cce.toml --record`` ended ``SIGNOFF FAIL``
with 24 checks passing. Setup is met at every corner (+14.0 ps at SS),
functional hold too (+12.7 ps at FF), and scan shift hold at every corner
(+12.7 ps at FF). DRC, whose only failing rule was V1.S.3, has no judged
marker in the sampled windows. Against run 11a, the scan shift hold, the
scan output hold and V1.S.3 are repaired, and the slew misses fell from 36
pins at SS to none at SS. Three checks failed and one stayed open:

* slack and drc failed only because three pending rows no longer matched
  anything (hold and output hold in shift, V1.S.3). The rows are removed.
* electrical (open, under its pending row): 9 pins over the 320 ps slew
  limit at TT and 24 at FF, the worst 337.0 ps at FF, all on the clock
  gates' test enable pins. The 1,195 SE pins hang on ``scan_mode`` in
  groups of about 78 behind BUFx24 cells, while the ``scan_en`` tree has
  leaves of 24. The clock gates are split by location in the tree stage and
  every copy joins its gate's SE net, so the test enable needs a buffer tree
  of its own after the split.
* clocks: the clock pin of ``u_core_ctrl/u_reset_sync/first_stage`` has a
  slew of 71.35 ps at TT (limit 60). The tree builder hung this one flop on
  a level-3 net of the register tree, beside eight leaf buffers.

Both misses stand in ``signoff/pending``. With that list, ``signoff run
--only slack,drc,electrical,clocks`` on the same block (8 threads, 25 min)
gave::

   PASS  drc          3 of 3 items passed, 802 s
   OPEN  electrical   9 of 13 items passed, 1016 s
   PASS  slack        36 of 36 items passed, 1017 s
   OPEN  clocks       14 of 16 items passed, 1460 s

The full run was not repeated with the list in place. The worst paths are in
``013_worst_paths.txt`` and the layout in ``pictures/route_run13.png``.

Own checks
==========

.. table:: Own checks on the repaired block (run 13)

   ==============================  =====================================================  ======
   Check                           Figure                                                 Result
   ==============================  =====================================================  ======
   clock report, clk, SS           insertion 348.6 ps, skew 44.3 ps                       pass
   clock report, clk, TT           insertion 274.1 ps, skew 36.1 ps                       pass
   clock report, clk, FF           insertion 234.4 ps, skew 32.9 ps                       pass
   clock report, pclk, SS          insertion 205.4 ps, skew 23.5 ps                       pass
   SLVT share                      15.3% of 125,783 cells                                 pass
   scan shift simulation           8 chains on the final netlist                          pass
   reset X check                   no unknown control output                              pass
   Liberty models against block    70 (SS), 44 (TT) and 31 (FF) figures off by more       fail
                                   than 10 ps or missing: output hold figures of the
                                   models 10.0 to 22.2 ps above the block's at SS
                                   (11.7 to 15.4 at TT, 10.3 to 11.8 at FF), and hold
                                   arcs to scan_out in the models only
   ==============================  =====================================================  ======

The model check fails for a reason of the format. A Liberty output arc holds
one delay table, and write_timing_model fills it at the late condition, with
the larger pin capacitances and slews. The block's earliest clock-to-output
from the same register is shorter, by 18.2 ps at SS on ``upd_flow[6]``
(470.8 ps against 489.0 ps in run 11a's views, both without derates). The
integration notes give the margin that a top must keep at the outputs.

The stacked-copy check (``make stack-check``) passes on this GDS: the kit's
deck finds 64,868 markers in the seam window of the pair and none that the
copies alone lack, no shape of one copy touches the other, no net joins VDD
to VSS, and the nearest shapes are 0.981 um apart (M2). It took 41 minutes
beside the sign-off runs.
