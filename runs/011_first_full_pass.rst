.. ============================================================================
.. 011_first_full_pass.rst    First routed block and full sign-off
.. ============================================================================

=========================================
Run 11: First Routed Block and Sign-Off
=========================================

The flow of commit ac5fe1b, 7 threads, from synthesis to the GDS in one
``make finish`` on a clean build folder, then the hand-off views, the
project's own checks and the full sign-off run of commit a08d516 (the same
flow inputs; only the sign-off configuration's crossing list changed), 8
threads, recorded in ``runs/signoff.csv``.

.. table:: Stages (SS, 5% derate; hold at the flow's fast corner)

   ==========================  =========  =========  ==========================================
   Stage                       WNS (ps)   Hold (ps)  Other
   ==========================  =========  =========  ==========================================
   synthesis (1 min 54 s)      --         --         110,807 cells
   placement (about 9 min)     -1.5       --         TNS -3.8 ps; 8 chains of 1746 to 1747
                                                     flip-flops, 1 lockup latch
   tree and repair (7 min 56)  +0.17      +1.42      12,767 hold buffers, 1,176 gate copies
   global route (14 min 50)    +0.01      +15.0      715 more hold buffers, 0 overflow,
                                                     18.8% of resources
   detailed route (46 min 55)  --         --         0 violations after 7 iterations
                                                     (27,587 after the first), 611,839 um,
                                                     peak 26.7 GB
   final report (4 min 32)     -0.78      +3.70      one endpoint short at SS
   ==========================  =========  =========  ==========================================

.. table:: Own checks on the routed block

   ==============================  =====================================================  ======
   Check                           Figure                                                 Result
   ==============================  =====================================================  ======
   clock report, clk, SS           insertion 348.4 ps, skew 44.4 ps (SRAM clock pins      pass
                                   294.5 to 318.2 ps, register means 278.9 to 323.3 ps)
   clock report, clk, TT           insertion 274.1 ps, skew 36.9 ps                       pass
   clock report, clk, FF           insertion 234.4 ps, skew 33.6 ps                       pass
   clock report, pclk, SS          insertion 195.7 ps, skew 16.0 ps                       pass
   SLVT share                      15.5% of 124,242 cells                                 pass
   scan shift simulation           8 chains, 13,971 stages, 3,510 shift cycles, final     pass
                                   netlist (Verilator)
   reset X check                   no unknown control output after reset                  pass
   Liberty models against block    88 (SS), 62 (TT) and 45 (FF) figures off by more       fail
                                   than 10 ps or missing
   ==============================  =====================================================  ======

The models' misses are of two kinds. The output hold figures of the
models lie 10 to 17 ps above the block's, which is timed without derates;
and the resets and scan ports, which the constraints bound by
``set_max_delay`` alone, have setup arcs in the models that hold no such
bound (up to 4,031 ps apart, ``apb_presetn``).

The sign-off (``signoff run signoff/ferrara_cce.toml --record``, 8 threads,
25 min) ended ``SIGNOFF FAIL``: 24 checks passed (among them lock, design,
bench, coverage, mutants, gate simulation on the synthesized and final
netlists, equivalence, rtl, structure, crossings, size, placement, macros,
grid, routing, power, IR drop, LVS, corners, parasitics, constrained,
exceptions, sdc and goals), and four failed:

* slack: setup in func at SS, -0.78 ps on one endpoint (lane 3 queue term);
  hold in shift at every corner, 8 paths from ``scan_in`` to the first stage
  of a chain, -168.6 ps at SS, and output hold of ``scan_out[7]``, -21.4 ps
  at SS. The functional constraints, which the flow repairs against, have
  no hold check on the scan ports.
* electrical: 42 pins over the 320 ps slew limit at SS (26 at TT, 34 at FF),
  the worst 402 ps in the lane 2 rate divider; 6 scan inputs meet logic
  with no buffer.
* clocks: 78 of 13,972 register clock pins over the 60 ps slew limit at TT,
  the worst 65.7 ps (93.3 ps at SS), behind the clock gate copies with the
  most registers.
* drc: 184 markers of rule V1.S.3 (corner-to-corner spacing of two V1 cuts,
  30 nm) in 103 of the die's 512 windows, which stock blocks do not have.
  They lie on the M5 supply straps' columns (x = 1.33 or 1.62 um modulo
  5.4 um): a V1 of the M1-to-M5 supply via stacks beside a signal V1. The
  58,351 markers of the 19 rules that stock blocks also break are not judged.

The flow's own final report gave a static IR drop of 4.98% on VDD and 4.68%
on VSS with its default sources; the sign-off's IR drop check, with the
supplies at the 15 M9 pin shapes of each net and the workload's activity,
passed.

The worst path of each check per mode and corner is in
``011_worst_paths.txt``, written by ``scripts/path_excerpts.py`` from the
sign-off's reports. The routed layout is ``pictures/route_run11.png`` (M4
and M6 shown).
