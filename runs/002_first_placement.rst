.. ============================================================================
.. 002_first_placement.rst    First placement and the phase register
.. ============================================================================

=============================
Run 2: First Placement
=============================

The design of run 1 was placed on the L floorplan (flow of commit 91a541c,
8 threads) with the region guides, global placement, resizing and detailed
placement. Timing was read at SS with placement parasitics and ideal clocks.

::

   wns max -735.4
   tns max -493937.0
   u_core_ctrl/phase$_SDFF_PN0_/QN       101.9
   load_slew34312/Y (BUFx24)    78 loads 222.4
   ...  ten BUFx24 in a chain  ...       875.4
   g_lane[2].u_hop_lane/u_rate_div/stage[2].state[2]/D  1802.8  -732.3

All 400 worst paths start at one register, the slot phase of the core
control, which selected the input of every state bit of every divider stage
and the write data of the memories, about 2,500 loads spread over the whole
south band. The resizer drove them through a chain of ten BUFx24. With the
paths from that register left out, WNS was -108.3 ps, on the lane's queue
product (a 16 by 16 multiply behind a phase mux and an adder in one cycle).

The fix was made in the RTL (commit 9432798): each divider stage, each lane
and the memory unit keep a toggle of their own, reset with the core, and the
lane's products were split, the queue product over two multipliers in
cycles 5 and 6 with the add in cycle 7, and the rate product into two 24 by 8
halves added in cycle 18. The bench passes unchanged.

.. table:: Placement figures (run 2)

   ===========================  ==============
   Figure                       Run 2
   ===========================  ==============
   setup WNS at SS              -735.4 ps
   setup TNS at SS              -493.9 ns
   setup WNS, phase paths out   -108.3 ps
   hold WNS at FF               -22.5 ps
   utilization over the L       51.8%
   placer overflow estimate     8.94
   SLVT share                   15.8%
   ===========================  ==============

The region guides held weakly. Only 11 to 30% of each unit's cells stayed in
its region, and the area under the notch east of about 250 um stayed nearly
empty, as the picture (pictures/place_run1.png) shows. Global routing was not
run, so congestion is the placer's estimate only.
