.. ============================================================================
.. 017_clean_signoff.rst      Run 17: make signoff from an empty build folder
.. ============================================================================

==================================================
Run 17: Make Signoff From an Empty Build Folder
==================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 7513dba, with ``build/`` a new empty folder, from 17:45 to 22:02 UTC (257 minutes)
on 2026-12-23. It rebuilt every stage to GDS, the ECO and the views, ran the
full sign-off with ``--record``, and then the project's own checks. It ended
``SIGNOFF PASS``, with the outline goal of the locked limits passing, and
every own check passed.

The flow inputs of 7513dba are those of run 16 (commit bd181d6), and run 17
gave the same figures at every stage: the same slack at the tree, global
route and final report, the same ECO repairs, the same sign-off figures
(``signoff.csv`` unchanged) and the same worst paths
(``017_worst_paths.txt``). The databases differ from run 16's in their bytes
only, since synthesis writes the checkout's path into the netlist's source
attributes.

Flow
====

.. table:: Stages (flow's own figures; setup at SS, hold at FF)

   ========================  ===========  ===========  =============================================
   Stage                     Setup (ps)   Hold (ps)    Notes
   ========================  ===========  ===========  =============================================
   synthesis to placement    --           --           110,807 cells at synthesis, 13 min
   clock tree and repair     +0.51        +4.31        9 min
   global route and repair   +0.62        +15.0        0 overflow, 19.22% of resources,
                                                       796,691 um, 15 min
   detailed route            --           --           0 violations, 51 min, 36.6 GB peak
   final report              +16.98       +1.97
   ECO                       +11.39       +12.43       23 scan output repeaters, 27 clock gates
                                                       made ICGx3, 24 slew misses repaired, 891
                                                       hold buffers, 1,923 nets routed again to 0
                                                       violations, 69 min
   ========================  ===========  ===========  =============================================

Sign-off
========

The run ended::

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=50753 ... setup_slack_ns=0.011392 hold_slack_ns=0.01243 ...
   SIGNOFF PASS ferrara_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Run 17 against run 16

   =====================================  ===================  ===================
   Figure                                 Run 16               Run 17
   =====================================  ===================  ===================
   start                                  run 15's routed      empty build folder
                                          block
   setup, func, SS                        +11.4 ps             +11.4 ps
   hold, func and shift, worst corner     +12.4 ps (FF)        +12.4 ps (FF)
   die area (goal 50,745 to 50,760 um2)   50,753 um2           50,753 um2, passes
   clk insertion, SS (limit 350 ps)       348.6 ps             348.6 ps
   clk skew, SS (limit 80 ps)             48.5 ps              48.5 ps
   views, largest difference              1.3 ps               1.3 ps
   static IR drop, VDD and VSS            0.56%, 0.54%         0.56%, 0.54%
   power at the workload, TT              55.96 mW             55.96 mW
   cells, final block                     125,939              125,939
   =====================================  ===================  ===================

Own checks
==========

Run by the same ``make signoff`` on the same block: clock report (348.6,
273.9 and 233.9 ps of insertion at SS, TT and FF, skew 48.5, 37.9 and
33.1 ps), timing views of both modes at every corner, SLVT share (15.3% of
125,939 cells), scan shift simulation (8 chains, 13,971 stages, 3,510 shift
cycles), four-state reset run and the stacked-copy seam check (0 new DRC
markers of 64,805, no contact, nearest shapes 0.981 um apart on M2). All
pass.

The region density report and the clock report's stage breakdown were added
after commit 7513dba, so ``make signoff`` of run 17 did not run them. They
were run afterwards on run 17's final block, at the later commit, and are
given below. Neither changes a stage.

Clock insertion
===============

Stages of the latest ``clk`` insertion path at SS on run 17's routed block
(``scripts/clock_report.tcl``)::

   Latest clk insertion path at SS (ps, late): g_lane[3].u_hop_lane/rate_high[26]$_DFF_P_/CLK, register
   segment     stage          cell                   instance                                             wire   cell   incr arrival near
   pin to root port           -                      clk                                                     -      -    0.0     0.0  178
   pin to root trunk          BUFx16f_ASAP7_75t_SL   clk_trunk_buffer_014664                              13.7   23.3   37.0    37.0  178
   pin to root trunk          BUFx16f_ASAP7_75t_SL   clk_trunk_buffer_114665                               7.6   22.5   30.1    67.0  178
   pin to root trunk          BUFx16f_ASAP7_75t_SL   clk_trunk_buffer_214666                               7.4   21.6   28.9    96.0  178
   tree        root           BUFx16f_ASAP7_75t_SL   clkbuf_0_clk_trunk_net_014663                         1.0   19.7   20.7   116.6  178
   tree        level 1        BUFx12_ASAP7_75t_SL    clkbuf_1_1_0_clk_trunk_net_014663                     4.5   25.5   29.9   146.6  117
   tree        level 2        BUFx12_ASAP7_75t_SL    clkbuf_2_2_0_clk_trunk_net_014663                     5.0   26.2   31.2   177.8  117
   tree        level 3        BUFx12_ASAP7_75t_SL    clkbuf_3_4_0_clk_trunk_net_014663                     4.4   26.6   31.0   208.8  113
   tree        level 4        BUFx16f_ASAP7_75t_SL   clkbuf_4_8__f_clk_trunk_net_014663                    4.9   25.7   30.5   239.4  113
   leaf        leaf           BUFx8_ASAP7_75t_SL     clkbuf_leaf_129_clk_trunk_net_014663                 15.5   42.3   57.9   297.2   39
   clock gate  clock gate     ICGx2_ASAP7_75t_SL     g_lane[3].u_hop_lane/u_rate_gate/u_icg                2.7   45.4   48.1   345.4   20
   sink wire   sink           SDFHx1_ASAP7_75t_L     g_lane[3].u_hop_lane/rate_high[26]$_DFF_P_/CLK        3.3      -    3.3   348.6    1
   pin to root 96.0 + tree 143.4 + leaf 57.9 + clock gate 48.1 + sink wire 3.3 = 348.6 ps, late latency 348.6 ps

The pin-to-root stretch (port, and the trunk of three BUFx16f repeaters over
134 um) and the four tree levels take two thirds of the insertion. The
latest register is not an outlier: 178 sinks lie within 5 ps of it, 113 of
them behind the same level-4 buffer, whose leaf has the longest input wire
of the 220 leaves and drives clock gates of 19 and 20 registers. On
placement estimates of the routed block, leaving out the middle trunk
repeater reads about 10 ps less insertion with the same skew and FF hold.
That needs a new tree stage, and was not made in this run.

Region density
==============

Cell density by region on run 17's final block
(``scripts/region_density.tcl``)::

   region              row um2   cell um2  density    cells
   west strip           1868.8      650.6    34.8%     5172
   macro channels       2051.7     1242.2    60.5%     9057
   macro foot            171.4       87.4    51.0%      621
   beside macro C       2449.6     1701.9    69.5%    11631
   east corner           807.2      545.1    67.5%     4068
   under the notch      2269.3      888.5    39.2%     5681
   issue corner         1677.4     1058.7    63.1%     8892
   lane 0               3584.5     1512.4    42.2%    12126
   lane 1               3743.0     1747.8    46.7%    13280
   lane 2               3743.0     1858.7    49.7%    14206
   lane 3               3743.0     1907.3    51.0%    14803
   lane 4               3743.0     1930.8    51.6%    14973
   band top             2799.4     1560.6    55.7%    11429
   all regions         32651.4    16692.1    51.1%   125939
   all rows            32651.4

The layout is ``pictures/route_run17.png``.

Release checks
==============

``signoff run signoff/ferrara_cce.toml --release -j 6 --out
build/signoff/release`` on run 17's block, in a clone of commit 6980bd1
whose stage inputs equal 7513dba's, ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ferrara_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` at the same commit found every stage up to date by its hash
(the ECO and views hashes equal run 16's) and wrote the hand-off folder, with
the pin table's check passing (521 signal pins, 30 supply straps). ``make
check-views`` at the same commit passed in both modes at every corner.

Not run
=======

The ECO was not repeated for this run (run 16 repeated it and wrote the
same database). The trial of run 18 is recorded on its own.
