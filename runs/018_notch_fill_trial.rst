.. ============================================================================
.. 018_notch_fill_trial.rst   Run 18: placement trial filling the L
.. ============================================================================

=============================================
Run 18: Placement Trial Filling the L
=============================================

The routed blocks of runs 11 to 16 leave the area under the notch and the
east end of the south band, about the last 50 um of the width, almost
without cells (design review R12). The placer has no reason to use the whole
L: ``PLACE_DENSITY`` is 0.62, and the placer's own estimate for 90% use of
the free area is 0.534 (GPL-1007 in the placement log). The east guide of
the maximum, EWMA, window and update units then gives way to the pull of the
west pins and the context memory.

The trial, in a checkout of commit 7513dba with two changes, ran beside the
clean run 17 through the tree stage and the global route stage at 4
threads:

* ``PLACE_DENSITY`` 0.54, matched to the utilization;
* the update register (``u_upd_out``) guided on its own to the 40 um at the
  east pins under the notch, and taken out of the east guide.

It was judged against run 17, whose stages up to global route are the same
as run 16's (same inputs and figures), by the flow's own figures and by
``scripts/region_density.tcl`` and ``scripts/clock_report.tcl`` on the
databases.

Figures
=======

Clock insertion and skew are the clock report's, from the west ``clk`` pin,
at SS on placement estimates of the tree stage's database (``SPEF=estimate``).
The same estimate gives 362.6 ps for the tree of run 16, which measured
348.6 ps once routed and extracted.

.. table:: Trial against run 16 and 17 (setup at SS, hold at FF)

   ====================================  ============  ============
   Figure                                Runs 16, 17   Trial
   ====================================  ============  ============
   density under the notch, placed       34.0%         44.1%
   density beside macro C, placed        58.5%         53.0%
   density in the west strip, placed     32.4%         41.0%
   update register in its region         85.4%         76.6%
   clk insertion, SS, estimate           362.6 ps      372.5 ps
   clk skew, SS, estimate                68.2 ps       46.8 ps
   registers, tree stage's estimate      328.5 ps      346.2 ps
   SRAM clock pins, tree stage's         312.6 to      341.3 to
   estimate                              329.4 ps      359.7 ps
   setup after the tree                  +0.51 ps      +2.45 ps
   hold after the tree                   +4.31 ps      -20.19 ps
   global route wire length              796,691 um    831,671 um
   global route overflow                 0             0
   global route resource use             19.22%        20.33%
   setup at global route, before repair  -47.0 ps      -54.8 ps
   setup at global route, after repair   +0.62 ps      +0.18 ps
   hold endpoints to repair at global    671           2,100
   route
   hold repair at global route: time,    411 s, +0.2%  1,590 s, +1.0%
   area added
   ====================================  ============  ============

The trial fills the L better: the area under the notch rises from 34% to
44% cell density and the east end of the band holds cells (density maps
below). The tree, however, reaches further east, and its latest register
arrival on estimates rises by 9.9 ps. Run 16's routed tree met the 350 ps
limit by only 1.4 ps, so the trial's tree would miss it by about 8 ps. It
also costs 4.4% more wire and three times the hold endpoints to repair, and
the hold repair at global route took four times as long, added five times
the area and still warned that some endpoints stayed inside the 15 ps margin
(RSZ-0064). The trial was not routed, and the flow keeps a density of 0.62 with the east
guide as it is.

Density maps
============

Cell density by bin of 5.4 um after placement, in tenths, north at the top
(``3_4_place_resized_density.txt``). M marks a macro and a blank the notch.

Runs 16 and 17::

   0000MMMM20MMMMMMM1MMMMMMMM0MMMM43323100
   6545MMMM66MMMMMMM5MMMMMMMM7MMMM6555556666566666663000000000
   45556556665566665676666565666666555555562166666651000000000
   75556656566655655566555565546555665555545565553111000000000
   10045543455554554555455555555555545555555124332000000000000

Trial::

   0000MMMM20MMMMMMM1MMMMMMMM0MMMM23333200
   6454MMMM56MMMMMMM5MMMMMMMM4MMMM4454544455656565545555540000
   55566555455455555555556556555445545545454455555555544441000
   64454545544644545554445545544435544455444444444444455444420
   10013445444444444343435454134441144433144344254444321000000

(Rows 1, 15, 18, 25 and 30 of the 30-row maps.)

Outcome
=======

R12 is settled on this run: the specification's floorplan section now
describes the placement as built, with its region densities, and the
reason the L is not filled. The clock report's breakdown of run 16's tree
shows where a denser east end could find its insertion: the stretch from
the pin to the tree root, with the trunk's three repeaters over 134 um, takes
96 ps at SS, and leaving out the middle repeater reads about 10 ps less on
placement estimates, with skew unchanged and FF hold 0.1 ps lower.
That change needs a new tree stage and a clean run, so it was not made in
run 17. Not run: routing,
extraction and sign-off of the trial, and any other density between 0.54
and 0.62.
