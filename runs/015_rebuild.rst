.. ============================================================================
.. 015_rebuild.rst            Run 15: rebuild from an empty build folder
.. ============================================================================

================================================
Run 15: Rebuild From an Empty Build Folder
================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh checkout with
an empty build folder, to show that one command rebuilds the block. It ends
``SIGNOFF FAIL`` on two slew pins, where run 14 of the same flow passed.

Tree stage repeatability
========================

The first start (commit b217ac5) rebuilt synthesis, floorplan and placement
with the same figures as run 13, but its tree stage padded 203, 50 and 23
early clock gates against 204, 49 and 22 in run 14, from the same placement.
The gated clock nets were sorted as object handles, which hold memory
addresses, so the padding order changed from run to run. The run was stopped
in detailed routing, the nets were put in name order (commit 7c22993), and
the run was resumed from the tree stage in the same build folder (the
earlier stages were up to date by their hashes). The tree stage then padded
205, 47 and 23 gates, and a second tree stage from the same placement gave
the same database (sha1 fe0c2cc426996b3bbc44) and the same log.

During the run the checkout moved to a500e6f: testbench, documents, views
and Makefile targets after the ECO only. The flow inputs are those of
7c22993.

Flow
====

.. table:: Stages (flow's own figures; setup at SS, hold at FF)

   ========================  ===========  ===========  =============================================
   Stage                     Setup (ps)   Hold (ps)    Notes
   ========================  ===========  ===========  =============================================
   clock tree and repair     --           --           12,772 hold buffers, 9 min
   global route and repair   +0.62        +15.0        0 overflow, 19.2% of resources, 796,691 um;
                                                       679 hold buffers, 16 min
   detailed route            --           --           0 violations, 47.6 min, 36.2 GB peak
   final report              +16.98       +1.97
   ECO                       +13.89       +12.55       23 scan output repeaters, 27 clock gates made
                                                       ICGx3, 5 cells resized for slew, 891 hold
                                                       buffers; 8 router iterations to 0, 51 min
   ========================  ===========  ===========  =============================================

Sign-off
========

The full run with ``--record`` (figures in ``signoff.csv``) ended::

   SIGNOFF FAIL ferrara_cce (not signed off): 27 passed; failed: electrical

   fail slew/func/SS: 2 pins over; worst g_lane[0].u_hop_lane/queue_min[12]$_DFF_P_/D
        0.33 ns (at most 0.32), g_lane[0].u_hop_lane/wire28695/Y 0.3251 ns (at most 0.32)

Setup is +13.9 ps at SS and hold +12.6 ps, the bench with the new FLOW_CLEAR
episodes and the gate-level runs pass. ``wire28695`` is an HB1xp67_L that
the ECO's ``repair_design`` placed 24 um south of its driver, an AO21x2,
from where it drove 78 um of wire to the flip-flop (cell locations read
from run 15's ECO database). The ECO session does not
apply the flow's list of barred cells, and the repair times its own wire
estimates, which read lower than the extraction. In run 14 the worst slew was
284.3 ps. The miss stands in ``signoff/pending``. The own checks were not run
on this block.

Run 15b: slew ECO, withdrawn
============================

A stage after the ECO extracted the block, found 11 pins over 304 ps (95% of
the limit) and swapped their two drivers to SLVT (commit 2dc10c4). Its own
figures were clean (330.0 ps at the D pin before, none over after, setup
+13.89 ps, hold +12.55 ps), and the sign-off's electrical check passed, but
the final report and GDS written from its database failed routing, DRC and
LVS (22 wires missing from the GDS, thousands of corner-spacing and via
enclosure markers). The cause was not found in this session, and the stage
was reverted. The fix to carry into the next run is in the ECO itself: keep
its ``repair_design`` from the weak cells that the flow bars.

The layout is ``pictures/route_run15.png`` and the worst paths are in
``015_worst_paths.txt``.
