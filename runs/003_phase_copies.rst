.. ============================================================================
.. 003_phase_copies.rst       Placement with local phase copies
.. ============================================================================

==================================
Run 3: Local Phase Copies
==================================

The RTL of commit 9432798 gives every divider stage, lane and the memory
unit a phase toggle of its own and splits the lane products (run 2). It was
synthesized and placed on the 582-row outline with the flow of commit
91a541c, 8 threads. Timing after detailed placement, at SS with placement
parasitics and ideal clocks:

::

   wns max -121.6
   tns max -3266.8
   setup violators 100 hold violators 377
   g_lane[2].u_hop_lane/u_rate_div/stage[1].local_phase$_SDFF_PP0_/QN  116.1
   ...  six buffers, 200 loads  ...                                   435.8
   g_lane[2].u_hop_lane/u_rate_div/stage[1].state[24]/D    1192.4   -130.7

The global phase chain was gone. The worst paths now start at one stage's
own phase toggle, whose select still reached about 200 gates through six
buffers, followed by undersized drivers (an AND3x1 with 29 loads). The
remaining violations were all in the rate dividers and the lane's rate
product.

The sign-off checks of the placed database found two faults of the flow,
which the floorplan check had not looked for:

::

   fail pins: 4560 supply pins are on no net of their kind
   fail connected/VDD: 37 pins and shapes are cut off: u_slot_context/_5259_/VDD ...

The resizer's buffers had no supply connection, and the row right under the
notch lost its upper VDD rail with the notch. The fixes (commit 0ac23e3):
that row is shortened like the notch rows, the global connection rules are
applied again after detailed placement, and each divider stage keeps four
phase toggles, each for a quarter of its state bits. The split products and
toggles also grew the cell area by 5%, so the 582-row outline gave 55.8%
start utilization, which the floorplan check rejected. The outline was
derived again (run 4).

.. table:: Run 2 against run 3

   ==============================  ==========  ==========
   Figure                          Run 2       Run 3
   ==============================  ==========  ==========
   setup WNS at SS                 -735.4 ps   -121.6 ps
   setup TNS at SS                 -493.9 ns   -3.27 ns
   hold WNS at FF                  -22.5 ps    -22.0 ps
   SLVT share                      15.8%       15.1%
   grid check (sign-off)           not run     fail
   start utilization (own check)   54.0%       55.8%
   ==============================  ==========  ==========
