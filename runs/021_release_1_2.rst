.. ============================================================================
.. 021_release_1_2.rst        Run 21: clean rebuild and clock gate sizing
.. ============================================================================

==================================================
Run 21: Clean Rebuild and Clock Gate Sizing
==================================================

Run 21 built release 1.2 from an empty build folder. Its one change to the
layout is in the ECO: a clock gate copy whose output slew at SS exceeds 72 ps
is made an ICGx3, where the threshold was 80 ps (commit 9760bc7), to bring
the clock pin slew at TT under the 55 ps sought for the clock tree.

Flow
====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone
beside the working checkout, with an empty build folder, from 06:47 to
10:03 UTC on 2026-12-25. It began at commit 602a8a3. During global routing
the clone was moved to commit 9760bc7, which differs from 602a8a3 in
``flow/eco.tcl`` and the interface specification only; no stage before the
ECO reads either, and each stage's hash is taken from its inputs' content
when the stage starts. The ECO, the views, the sign-off and the own checks
therefore ran on 9760bc7's files, and the stages before them on files equal
to 9760bc7's.

.. table:: Stages of run 21 against run 20

   ========================  =====================  =====================
   Stage                     Run 20                 Run 21
   ========================  =====================  =====================
   synthesis to placement    111,064 cells, 14 min  111,064 cells, 11 min
   tree stage                setup +0.67 ps, hold   the same figures,
                             -18.32 ps (RSZ-0064),  7 min
                             10,330 hold buffers,
                             9 min
   global route and repair   2,776 hold buffers,    2,776 hold buffers,
                             0 overflow, 34 min     0 overflow, 22 min
   detailed route            0 violations, 57 min,  0 violations, 42 min,
                             35.4 GB                35.9 GB
   final report              setup -3.11, hold      setup -3.11, hold
                             +0.29                  +0.29
   ECO                       15 clock gates made    87 clock gates made
                             ICGx3, 875 hold        ICGx3, 1,033 hold
                             buffers, setup         buffers, setup
                             +12.98, hold +7.07,    +16.16, hold +12.06,
                             65 min                 58 min
   ========================  =====================  =====================

Up to the ECO, run 21 repeats run 20 exactly at 8 threads: the same cell
counts, hold buffers and final report figures. The ECO then made 87 gate
copies ICGx3 against run 20's 15, and its repair, with the same 15 ps
margins, ended 3.2 ps better in setup and 5.0 ps better in hold.

Clock gates
===========

The sizing was judged on run 20's final block before the change, in a
scratch session with the SPEF of its views and the gates resized by name,
without routing: a pin's slew at TT there was 0.72 times its slew at SS, so
55 ps at TT is about 77 ps at SS, and the 72 ICGx2 copies over 72 ps at SS,
resized, left at most 51.88 ps at TT. The same session put the clk
insertion at SS at 332.7 ps. With every gate whose registers arrive after
314 ps resized as well (438 gates), it read 328.6 ps, and the latest sink
was then an ungated register behind the register tree's balance chain
(``delaybuf_0_clk`` to ``clkbuf_regs_0_clk``), which the tree stage
lengthens to match the gated registers' mean. Gate sizing alone therefore
does not reach 320 ps; it was not carried further.

Sign-off
========

::

   figures: ... power_mw=55.878 period_ns=1.111 setup_slack_ns=0.016162 hold_slack_ns=0.012056 ...
   SIGNOFF PASS ferrara_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (3 of 3 items): the clone lay beside the working
checkout. Every own check passed, ``make drop-check`` among them::

   clock_report SS clk: PASS (insertion 331.9 ps (limit 350), skew 42.8 ps (limit 80), clock pin slew 75.64 ps)
   clock_report TT clk: PASS (insertion 262.0 ps (limit 350), skew 35.7 ps (limit 80), clock pin slew 54.35 ps (limit 60))
   clock_report FF clk: PASS (insertion 225.0 ps (limit 350), skew 32.6 ps (limit 80), clock pin slew 44.40 ps)
   scan_shift_sim: PASS 8 chains, 13972 stages, 3510 shift cycles at 10 ns (verilator, 378 s)
   vt_share: PASS (SLVT 15.4% of 125936 cells, limit 32%)
   DROP HANDSHAKE PASS
   STACK CHECK PASS

The clock reports at SS and TT are in ``runs/021/``.

.. table:: Release 1.2 (run 21) against release 1.1 (run 20)

   =====================================  ===================  ===================
   Figure                                 Run 20               Run 21
   =====================================  ===================  ===================
   setup, func, SS                        +13.0 ps             +16.2 ps
   hold, func and shift, worst corner     +7.1 ps (FF)         +12.1 ps (FF)
   clk insertion, SS (limit 350 ps)       333.6 ps             331.9 ps
   clk skew, SS (limit 80 ps)             41.4 ps              42.8 ps
   clock pin slew, TT (limit 60 ps)       59.24 ps             54.35 ps
   clock gate stage on the latest path    49.8 ps              43.3 ps
   views, largest difference              0.6 ps               0.7 ps
   power at the workload, TT              55.88 mW             55.88 mW
   wire                                   607,510 um           607,768 um
   cells, final block                     125,778              125,936
   =====================================  ===================  ===================

On the latest insertion path at SS the gate stage fell from 49.8 to 43.3 ps,
but the larger gates load their leaf buffers, and the leaf stage rose from
48.0 to 54.0 ps, so the insertion fell by 1.7 ps only. At TT the latest
sink is now the reset synchronizer behind the register tree's balance chain.
No sink is over 55 ps at TT; the worst are 54.35 ps, behind ICGx2 copies
that stayed under 72 ps at SS before routing.

Release run
===========

``signoff run signoff/ferrara_cce.toml --release -j 12`` ran on run 21's
build in its clone at commit 6fb539b, which adds the recorded figures, from
10:03 to 10:45 UTC, and ended ``SIGNOFF PASS ferrara_cce: 29 passed`` (not
applicable: frozen, antenna, rebuilt, levels, faults), the record check
passing with 19 of 19 figures (``runs/021/signoff_release.txt``). Its report
replaced that of the first sign-off in the build folder. It gives hold of
+12.1 ps at FF, +20.2 ps at TT and +29.6 ps at SS, 17.3 ps of skew among
the port registers of ``clk`` at SS (limit 55.6 ps), 0 of 126,945 signal
nets open, 0.59% of static IR drop on each rail, and 55.88 mW at the
workload, of which it counts 33.39 mW in the SRAM macros, from their
Liberty view and the 3 mW each of the limits.

What was not run
================

* The clock gate sizing was not tried on its own before run 21; the scratch
  session on run 20's block stands in for it, and run 21 is its first
  routed result.
* No clock tree change was tried in this session; the 320 ps of insertion
  sought stays open (signoff/pending).
