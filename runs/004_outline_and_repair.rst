.. ============================================================================
.. 004_outline_and_repair.rst Outline of 590 rows and setup repair
.. ============================================================================

======================================
Run 4: New Outline and Setup Repair
======================================

The RTL of commit 0ac23e3 (four phase toggles a divider stage) was
synthesized and placed by the flow of commit d5b7b28, on the outline of
commit fad7689 (318.60 by 159.30 um, 590 rows), 8 threads. The stock
placement stage repairs only slew and capacitance, so after resizing the
worst paths were undersized drivers:

::

   wns max -78.8
   tns max -727.9
   g_lane[1].u_hop_lane/u_rate_div/stage[5].local_phase[0]/QN (DFFHQNx1)  24 loads  179.1
   g_lane[1].u_hop_lane/u_rate_div/_05932_/Y (INVx1_ASAP7_75t_SL)         22 loads  161.7
   g_lane[1].u_hop_lane/u_rate_div/stage[5].state[1]/D          1140.9   -78.8

A setup repair was added after detailed placement (flow/post_detail_place.tcl),
followed by legalization and the global connection rules. It found 32
violating endpoints and resized 28 instances:

::

   [INFO RSZ-0094] Found 32 endpoints with setup violations.
   [INFO RSZ-0051] Resized 28 instances: 15 up, 0 up match, 0 down, 13 VT
   wns max -1.9
   tns max -1.9

.. table:: Run 3 against run 4, at SS and FF with placement parasitics

   ==============================  ==========  ==========
   Figure                          Run 3       Run 4
   ==============================  ==========  ==========
   synthesized cells               --          110,813
   setup WNS at SS                 -121.6 ps   -1.9 ps
   setup TNS at SS                 -3.27 ns    -0.002 ns
   setup violators                 100         1
   hold WNS at FF, ideal clock     -22.0 ps    -22.3 ps
   SLVT share                      15.1%       16.1%
   start utilization (own check)   55.8%       53.5%
   placed utilization over the L   --          51.4%
   placer overflow estimate        --          8.75, 3.1% of tiles
   floorplan check                 fail        pass
   ==============================  ==========  ==========

Placed timing is within 5% of the period (the bar is -56 ps). Hold at FF is
left to the repair after the clock tree, since clocks are ideal here. The
picture is pictures/place_run3.png and the density map
place_run4_density.txt. The density is 50 to 60% over the south band and the
west part, while the area under the notch east of about 250 um holds almost
no cells, so the region guides have not yet placed the loops there (review
row R12). Global routing, the clock tree and the
rest of the flow were not run in this session.
