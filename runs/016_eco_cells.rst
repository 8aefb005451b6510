.. ============================================================================
.. 016_eco_cells.rst          Run 16: the ECO kept to the flow's cells
.. ============================================================================

=============================================
Run 16: The ECO Kept to the Flow's Cells
=============================================

Run 15 failed the sign-off on two slew pins at SS behind an HB1xp67 delay
cell that the ECO's ``repair_design`` had used as a wire buffer. Commit
bd181d6 bars the flow's list of cells (``DONT_USE`` in the Makefile) in the
ECO session for slew and setup repair, and frees the HB delay cells for hold
repair only.

``make signoff NUM_CORES=8`` ran in run 15's build folder. Synthesis,
floorplan, placement, tree, routing and the final report were up to date by
their hashes (run 15's databases, same inputs), so the run started at the
ECO. Its sign-off failed only because the pending row of the slew miss had
nothing left to fail on. The row was removed (commit 412c2bb), and
``signoff run signoff/ferrara_cce.toml -j 8 --record`` ran again on the same
block while the own checks of the first run finished.

ECO
===

.. table:: ECO stage (flow's own figures; setup at SS, hold at FF)

   ==========================  ===========  ===========  ========================================
   Step                        Setup (ps)   Hold (ps)    Notes
   ==========================  ===========  ===========  ========================================
   before repair (run 15's     +16.98       +3.62
   routed block)
   repair                      --           --           23 scan output repeaters, 27 clock gates
                                                         made ICGx3; 24 slew misses: 5 cells
                                                         resized, 32 buffers in 20 nets (none an
                                                         HB cell); no setup miss; 891 hold
                                                         buffers
   after routing, before       +16.69       +15.00       1,923 nets changed; 8 router iterations
   extraction                                            to 0 violations, 36.9 min
   final report (extracted)    +11.39       +12.43       ECO stage 45 min in all
   ==========================  ===========  ===========  ========================================

In run 15 the same repair found the same 24 slew misses and gave 5 resized
cells and 30 buffers in 20 nets, 24 of them HB1xp67 (23 of the L flavour,
one SLVT). Run 16's final database holds no HB cell but the 891 HB4xp67_L
hold buffers (counted from the database).

The ECO was run a second time on its own (``flow/eco.tcl`` at 8 threads,
from the same routed block, into a scratch folder). It wrote the same
database: both ``6_1_fill.odb`` files have the SHA-1 708b46c731e6, and the
figures it printed (repeaters, clock gates, slew buffers, hold buffers,
changed nets, slack before extraction) are the same. The final report and
GDS were not repeated.

Sign-off
========

The second run with ``--record`` (figures in ``signoff.csv``) ended::

   SIGNOFF PASS ferrara_cce: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

.. table:: Sign-off figures of run 16

   =====================================  ==========================================
   Figure                                 Value
   =====================================  ==========================================
   Setup, func, SS                        +11.4 ps (run 15: +13.9 ps)
   Hold, func and shift, worst corner     +12.4 ps at FF
   Worst slew (limit 320 ps)              286.0 ps at FF, 274.0 ps at SS, at a clock
                                          gate's enable pin; none over
   Clock pin slew at TT (limit 60 ps)     57.42 ps worst of 13,972 pins
   Port register skew, clk, SS            18.0 ps (limit 55.6 ps)
   Static IR drop                         0.56% (VDD), 0.54% (VSS)
   Power at the workload, TT              55.96 mW
   DRC                                    no judged marker; 0 wires or cells missing
                                          from the GDS
   =====================================  ==========================================

Own checks
==========

Run by the first ``make signoff`` on the same block:

- clock report: clk insertion 348.6 ps at SS (limit 350), 273.9 at TT,
  233.9 at FF; skew 48.5, 37.9 and 33.1 ps (limit 80); pclk 207.9, 162.2
  and 138.2 ps, skew 23.9, 20.3 and 19.4 ps;
- timing views: largest port difference 1.3 ps at SS, 1.2 ps at TT and FF,
  both modes; early views up to 25.4, 17.7 and 13.5 ps earlier;
- SLVT share 15.3% of 125,939 cells;
- scan shift simulation on the final netlist: 8 chains, 13,971 stages,
  3,510 shift cycles, passes;
- four-state reset run: passes;
- stacked copies: 0 new DRC markers of 64,805, no contact, no supply short,
  nearest shapes 0.981 um apart on M2.

The clock insertion at SS meets its limit by 1.4 ps, and the clock pin slew
at TT by 2.6 ps.

The layout is ``pictures/route_run16.png`` and the worst paths are in
``016_worst_paths.txt``.
