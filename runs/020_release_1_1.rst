.. ============================================================================
.. 020_release_1_1.rst        Run 20: drop-count mend and trunk change
.. ============================================================================

==================================================
Run 20: Drop-Count Mend and Trunk Change
==================================================

Run 20 rebuilt the block for two changes of commit 7ea0a70. The drop-count
handshake now follows a core reset: the register file holds its request and
the DROP_COUNT sample at 0 while it sees core ready at 0, and after its own
reset the core takes a drop request only once it has seen the request at 0
(Ferrara-CCE Specification, section 8.2). The clock trunk lost the repeater
that stood 1 um from the tree's root buffer (run 19, trial A). Beside it, the
tree of run 19's trial H was taken through global route on run 20's
placement.

Flow
====

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
7ea0a70 with an empty build folder, from 23:28 UTC on 2026-12-24. The table
gives the flow's own figures (setup at SS, hold at FF).

.. table:: Stages of run 20 against run 17

   ========================  =====================  =====================
   Stage                     Run 17                 Run 20
   ========================  =====================  =====================
   synthesis to placement    110,807 cells, 13 min  111,064 cells, 14 min
   tree stage                setup +0.51 ps, hold   setup +0.67 ps, hold
                             +4.31 ps               -18.32 ps (RSZ-0064),
                                                    10,330 hold buffers,
                                                    9 min
   global route and repair   796,691 um, 671 hold   779,414 um, 1,884 hold
                             endpoints, 679 hold    endpoints, 2,776 hold
                             buffers, 15 min        buffers, 0 overflow,
                                                    34 min
   detailed route            0 violations, 51 min,  0 violations, 57 min,
                             36.6 GB                35.4 GB
   final report              setup +16.98, hold     setup -3.11, hold
                             +1.97                  +0.29
   ECO, 5 ps setup margin    setup +11.39, hold     setup -0.76, hold
                             +12.43                 +11.68, 873 hold
                                                    buffers
   ECO, 15 ps setup margin   --                     setup +12.98, hold
                                                    +7.07, 875 hold
                                                    buffers, 65 min
   ========================  =====================  =====================

The tree stage's repair left hold misses at the ACK input registers
(``u_ack_in/hop*``, -18.3 ps) and at an SRAM's chip enable, whose clock
arrives 30 ps after its launching register's (``runs/020/tree_hold_FF.txt``,
placement estimates at FF). The input ports are timed from the mean clock
arrival, and these registers are clocked about 20 ps after it. Global
routing's repair, which starts from -22.1 ps, met its 15 ps margin with four
times run 17's hold buffers, and routed with no overflow.

Clock tree
==========

On placement estimates at SS the tree reads 338.1 ps of insertion and 41.3
ps of skew (``runs/020/tree_clock_estimate_SS.txt``), against 362.6 ps for
release 1.0's tree. The trunk now ends 68.6 ps from the pin.

Trial H
=======

Trial H (run 19: trial G's gate clusters of 14 within 35 um, BUFx16f levels
and BUFx12 leaves, with release 1.0's ICGx2 gates) ran its tree stage and
global route at 4 threads on a copy of run 20's placement
(``runs/020/trial_h_cts.diff``). It read 318.9 ps and 49.3 ps of skew on
estimates at SS (``runs/020/trial_h_clock_estimate_SS.txt``), 19.2 ps less
than run 20's tree, and ended the tree stage at -32.1 ps of hold. Global
routing's repair started from -60.8 ps over 2,514 endpoints (-18.0 ns), the
worst at the ACK input registers and at scan inputs, and inserted 5,078 hold
buffers, against 2,776 for run 20. The incremental route that follows had
not ended after 55 minutes (run 20's took 61 s) and was stopped, with no
database written. As in run 19, the larger gate clusters move the registers'
clock against the input ports' reference and the SRAM clocks, and hold
repair then crowds the routing. No trial of this session changed that
balance.

Sign-off
========

The ECO of 7ea0a70 repaired setup to +5.7 ps on its own extraction, but
after every signal net was routed again the final report read -0.76 ps at
``g_lane[3].u_hop_lane/queue_low[13]``, 6.4 ps lower. The run was stopped
while it wrote the views, the ECO's setup margin was raised from 5 to 15 ps
(commit 67afc8b), and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran
again at 67afc8b in the same clone and build folder. Synthesis to the
finishing stage were up to date by content. The ECO, the views, the
sign-off and the own checks ran, the last two side by side (sign-off 38
minutes, own checks 43 minutes, most of them the stacked-copy DRC)::

   PASS  slack        36 of 36 items passed, 1338 s
   PASS  clocks       16 of 16 items passed, 1879 s
   PASS  routing      6 of 6 items passed, 2261 s
   figures: ... power_mw=55.878 period_ns=1.111 setup_slack_ns=0.012977 hold_slack_ns=0.007068 ...
   SIGNOFF PASS ferrara_cce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed, ``make drop-check`` among them::

   clock_report SS clk: PASS (insertion 333.6 ps (limit 350), skew 41.4 ps (limit 80), clock pin slew 83.42 ps)
   clock_report TT clk: PASS (insertion 261.8 ps (limit 350), skew 34.2 ps (limit 80), clock pin slew 59.24 ps (limit 60))
   DROP HANDSHAKE PASS
   STACK CHECK PASS
   vt_share: PASS (SLVT 15.4% of 125778 cells, limit 32%)

.. table:: Release 1.1 (run 20) against release 1.0 (run 17)

   =====================================  ===================  ===================
   Figure                                 Run 17               Run 20
   =====================================  ===================  ===================
   setup, func, SS                        +11.4 ps             +13.0 ps
   hold, func and shift, worst corner     +12.4 ps (FF)        +7.1 ps (FF)
   clk insertion, SS (limit 350 ps)       348.6 ps             333.6 ps
   clk skew, SS (limit 80 ps)             48.5 ps              41.4 ps
   clock pin slew, TT (limit 60 ps)       57.42 ps             59.24 ps
   pin to root, SS                        96.0 ps              66.4 ps
   views, largest difference              1.3 ps               0.6 ps
   static IR drop, VDD and VSS            0.56%, 0.54%         0.59%, 0.59%
   power at the workload, TT              55.96 mW             55.88 mW
   cells, final block                     125,939              125,778
   =====================================  ===================  ===================

The trunk took 29.6 ps off the pin-to-root stretch, but the tree below the
root reads 166.6 ps against run 17's 143.4 ps, so the insertion fell by 15
ps only. The ECO made 15 clock gates ICGx3 (run 17: 27), which leaves the
clock pin slew at TT 0.76 ps inside its limit. The lock check found no lock
beside the clone, which lay outside the working tree, and was not
applicable; it passes in the working checkout (3 of 3 items).

What was not run
================

* The congestion map of trial H's stopped route was not read, since the
  stage wrote no report before it was stopped.
* No tree other than trial H was tried beside run 20's.
* The sign-off of 7ea0a70's first ECO was not run: its final report had
  already shown the setup miss.
