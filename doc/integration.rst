.. ============================================================================
.. integration.rst            Chip integration notes
.. ============================================================================

==================================
Ferrara-CCE Integration Notes
==================================

Ferrara-CCE is the congestion-control rate engine of one 200G port of an 800G
RDMA NIC. It is delivered as one hardened L-shaped macro, ``ferrara_cce``,
built flat in ASAP7 with its flow state in six ``fakeram_256x128`` SRAM
macros. The core clock ``clk`` runs at 900 MHz (1.111 ns) and the APB clock
``apb_pclk`` (``pclk`` in the constraints) at 200 MHz, asynchronous to
``clk``. The NIC holds four copies of the block in one column.

The figures below are those of run 21, which signed off release 1.2, and
each names its run. Run 21 built every stage from an empty build folder.

1. Placement on the Chip
========================

1.1 Column
----------

Four copies of ``ferrara_cce`` stand in one column, one per 200G port,
between the receive pipelines to the west and the transmit schedulers to the
east. The copies are placed unmirrored (R0), with the south edge of each on
the north edge of the copy below. The column therefore repeats every
159.30 um. The retransmission-timer block of each port is placed in the
northeast notch of its copy. The copies are identical, and their pins, supply
straps and clock insertion are the same in all four.

The outline is given in the table below.

.. table:: Outline

   ===========================  ================================================
   Figure                       Value
   ===========================  ================================================
   bounding box, W x H          318.60 x 159.30 um (590 rows of 0.27 um)
   L area                       43,647.6 um2
   notch, northeast corner      111.51 x 63.72 um, from (207.09, 95.58) to
                                (318.60, 159.30) um
   rows                         586 rows of 0.27 um, x 1.08 to 317.52 um,
                                y 0.54 to 158.76 um
   site                         0.054 x 0.27 um
   ===========================  ================================================

1.2 Edges and abutment
----------------------

The rows start two rows (0.54 um) inside the north and south edges and 20
sites (1.08 um) inside the west and east edges, so that no rail or strap of
one copy reaches the next copy or the signal pins. The bounding box height is
an even number of 0.27 um rows, so the rail grid of one copy continues into
the next with the same supply at each position, and abutting copies meet VSS
on VSS. The first row is in N orientation and the rows alternate N and FS, so
the outermost rails, at y = 0.54 and 158.76 um, are both VSS (Ferrara-CCE
Specification, section 9.1). Two copies therefore face each other with VSS
rails 1.08 um apart and share none.

The nearest shape of each kind to the north and south edges is listed below
(routed blocks of runs 17, 20 and 21, whose floorplan and grid scripts are the
same).

.. table:: Clearance at the north and south edges

   ==========================  ============  ============
   Shape                       South edge    North edge
   ==========================  ============  ============
   cell rows                   0.540 um      0.540 um
   M1 and M2 rails (VSS)       0.531 um      0.531 um
   M8 straps                   3.740 um      0.760 um
   M9 straps (pins)            0.531 um      0.531 um
   signal pins                 none          none
   ==========================  ============  ============

The seam of two copies stacked in this way was checked with ``make
stack-check`` on the GDS of run 21. In a 6 um window over the seam, the kit's
DRC deck found 64,248 markers in the pair and none that a copy alone does not
have. No shape of one copy touches a connected shape of the other, and no
net joins the copies or VDD to VSS. The nearest shapes of the two copies are 0.945 um
apart (M2), and every layer clears its spacing rule. The column has three
such seams, all alike, because the copies are identical.

1.3 Notch
---------

The notch is 35% of the width by 40% of the height, on whole sites and rows.
Its corner lies 3,835 sites and 354 rows from the origin. A row grid
continued from the block therefore puts VSS on the notch's south edge. The notch holds
no cell, row, wire, via, pin or grid shape of the block. The rows that reach
into it end at x = 207.09 um, and the row right under it is shortened too,
because its upper rail lies on the notch edge. The block's M9 straps east of
the notch edge end at y = 94.58 um, 1.0 um below it, and its M8 straps north
of y = 95.58 um end at x = 202.28 um.

The LEF states the outline on the OVERLAP layer as the two rectangles of the
L, (0, 0) to (207.09, 159.30) and (207.09, 0) to (318.60, 95.58). The
obstructions on M1 to M8, Pad and the implant layers (LVTN, LVTP, SLVTN,
SLVTP) are the same two rectangles, and the notch is free on every layer. M9
carries no obstruction, and its only shapes are the VDD and VSS pins (section
4). The macro SIZE is the bounding box, 318.6 by 159.3 um, with the origin at
the southwest corner.

2. Hand-off Views
=================

The hand-off folder, written by ``make handoff`` from the views of the final
block, holds the files below. In the file names, ``<c>`` is the corner (SS,
TT or FF).

.. table:: Hand-off files

   ===================================  ==============================================
   File                                 Contents
   ===================================  ==============================================
   ``ferrara_cce.lef``                  abstract, L outline on OVERLAP, obstructions
                                        along the L, signal and supply pins
   ``ferrara_cce.gds``                  layout of the routed block
   ``ferrara_cce.v``                    final netlist
   ``ferrara_cce_<c>.lib``              late model, functional mode
   ``ferrara_cce_<c>_early.lib``        early model, functional mode
   ``ferrara_cce_<c>_shift.lib``        late model, scan shift mode
   ``ferrara_cce_<c>_shift_early.lib``  early model, scan shift mode
   ``ferrara_cce_<c>.spef``             parasitics of the routed block
   ``ferrara_cce.sdc``                  functional constraints
   ``ferrara_cce_shift.sdc``            scan shift constraints
   ``ferrara_cce_pins.csv``             pin table (section 3)
   ``doc/``                             the Ferrara-CCE Specification, the
                                        Ferrara-CCE Interface Specification and
                                        these notes
   ``model/``                           reference model, vector generator,
                                        testbench, SRAM and clock gate models, and
                                        the vectors in ``model/tests/cases``
                                        (section 10)
   ``BUILD``                            commit, and the hashes of the ECO stage and
                                        the views
   ``SHA256SUMS``                       checksum of every file
   ===================================  ==============================================

The corners are listed below.

.. table:: Corners

   ======  =========  ===========
   Corner  Supply     Temperature
   ======  =========  ===========
   SS      0.63 V     100 C
   TT      0.70 V     25 C
   FF      0.77 V     0 C
   ======  =========  ===========

The netlist is written without filler, decap and tap cells. In run 21 it
holds 13,972 scan flip-flops, one lockup latch, 1,171 clock gates and the six
SRAM macros. The GDS holds the routed block, but its ``fakeram_256x128`` cell
is empty, because the kit gives the macro as an abstract only.

The three SPEF files hold the same parasitics, because the kit has one
extraction rule set. The block is flat and a slash is part of many instance
names, and each SPEF therefore names ``|`` as its divider.

Each SDC is the constraints of its mode as OpenSTA wrote them at TT, with the
neighbour driver (``BUFx4_ASAP7_75t_L`` at every input) and the mode's case
analysis appended. Every port has a 5 fF load. With the netlist and SPEF they
describe the block for a flat analysis.

3. Pins
=======

All 521 signal pins lie on M4 and M6 on the west and east edges, and none on
the north or south edge. Each pin is a rectangle 0.256 um long, reaching into
the block from its edge, and as wide as its layer (0.024 um on M4, 0.032 um
on M6). A bus has its even bits on M4 and its odd bits on M6, each layer at a
pitch of 0.192 um, except ``ack_flow`` and ``ack_hops``, which lie on M4
alone. The update bus is on the east edge below the notch. Every copy has its
pins at the same offsets, and the buses of the column run straight across
to their neighbours.

The pin table ``ferrara_cce_pins.csv`` has the columns below. It is generated
from the LEF by ``scripts/pin_table.py``, which stops unless every signal pin
matches the implementation's pin table (``flow/pins.csv``) in edge, layer and
offset to within 0.0005 um, no east pin lies beside the notch and no strap
reaches into it.

.. table:: Pin table columns

   ============================  ==================================================
   Column                        Meaning
   ============================  ==================================================
   ``pin``                       port name, with the bit index of a bus
   ``direction``                 INPUT, OUTPUT, or INOUT for the supplies
   ``use``                       SIGNAL, POWER or GROUND
   ``edge``                      west or east, or strap for a supply shape
   ``layer``                     M4 or M6, or M9 for a supply
   ``offset_um``                 pin centre above the south edge, or the west
                                 edge of a strap
   ``x0_um`` ``y0_um``           southwest corner of the shape
   ``x1_um`` ``y1_um``           northeast corner of the shape
   ============================  ==================================================

The signal pins are grouped below, south to north on each edge. The offsets
are pin centres above the south edge, and the ports are described in the
Ferrara-CCE Interface Specification, section 1.

.. table:: Signal pins

   ====================  ===  ====  ======  ==================
   Port                  Dir  Edge  Layers  Offsets (um)
   ====================  ===  ====  ======  ==================
   ``ack_hop[63:0]``     in   west  M4 M6   3.084 to 9.104
   ``ack_valid``         in   west  M4      10.236
   ``ack_ready``         out  west  M6      10.448
   ``ack_hops``          in   west  M4      10.716 to 11.100
   ``ack_flow``          in   west  M4      11.532 to 13.260
   ``ack_hop[127:64]``   in   west  M4 M6   15.420 to 21.456
   ``ack_seq``           in   west  M4 M6   22.572 to 24.784
   ``ack_hop[191:128]``  in   west  M4 M6   27.708 to 33.744
   ``ack_snd_nxt``       in   west  M4 M6   34.860 to 37.072
   ``ack_hop[255:192]``  in   west  M4 M6   40.044 to 46.096
   ``ack_hop[319:256]``  in   west  M4 M6   52.380 to 58.448
   ``rst_n``             in   west  M4      72.012
   ``clk``               in   west  M6      72.592
   ``apb_presetn``       in   west  M4      73.212
   ``apb_psel``          in   west  M4      75.612
   ``apb_penable``       in   west  M4      75.804
   ``apb_pwrite``        in   west  M4      75.996
   ``apb_paddr``         in   west  M4 M6   76.620 to 77.648
   ``apb_pwdata``        in   west  M4 M6   78.204 to 81.168
   ``apb_pclk``          in   west  M6      82.000
   ``apb_prdata``        out  west  M4 M6   83.004 to 85.968
   ``apb_pready``        out  west  M4      86.604
   ``apb_pslverr``       out  west  M4      86.796
   ``scan_en``           in   west  M4      89.580
   ``scan_mode``         in   west  M4      89.772
   ``scan_in``           in   west  M4 M6   90.588 to 91.280
   ``scan_out``          out  west  M4 M6   91.788 to 92.432
   ``upd_valid``         out  east  M4      75.612
   ``upd_flow``          out  east  M4 M6   76.188 to 77.072
   ``upd_window``        out  east  M4 M6   77.388 to 79.568
   ====================  ===  ====  ======  ==================

4. Power Grid
=============

4.1 Grid
--------

The block has one supply pair, VDD and VSS. Its grid runs from rails on M1
and M2 through straps on M5, M6 and M7 to its own mesh on M8 and M9, and its
supply pins are the M9 straps. Signals route on M1 to M7 only. The rails
connect M1 to M2 and M2 to the M5 straps, and the M5 straps pick up the M4
supply stripes of the SRAM macros. The layers are listed below, as the flow
builds them.

.. table:: Grid layers

   =====  ================  ===========  =============  ==============
   Layer  Shape             Width (um)   Pair gap (um)  Pitch (um)
   =====  ================  ===========  =============  ==============
   M1     rails             0.018        none           each row edge
   M2     rails             0.018        none           each row edge
   M5     straps            0.120        0.072          5.40
   M6     straps            0.288        0.096          5.40
   M7     straps            0.544        0.128          10.80
   M8     straps            1.600        0.400          21.60
   M9     straps, pins      1.600        0.400          21.60
   =====  ================  ===========  =============  ==============

The pair gap is the space between the VDD and the VSS strap of a pair. The
M8 straps run west to east inside the block and lie under the LEF's M8
obstruction. In runs 17, 20 and 21 they are centred at y = 4.54 + 21.6k um (VSS) and
6.54 + 21.6k um (VDD), k = 0 to 7. The five pairs up to y = 92.94 um run from
x = 2.808 um (VSS) or 3.480 um (VDD) to 316.552 or 317.224 um, and the three
pairs above end at x = 200.28 or 202.28 um, west of the notch.

4.2 Supply pins
---------------

VDD and VSS are 15 M9 straps each, running south to north, 1.6 um wide and
21.6 um apart, in pairs with VSS to the west and 0.4 um between the two.
Every strap starts at y = 0.531 um. The ten pairs west of the notch end at
y = 158.769 um, and the five pairs under the notch end at y = 94.580 um. The
straps of the LEFs of runs 17, 20 and 21 are listed below (x in um).

.. table:: M9 supply straps

   ====  ======  ======  ======  ======  =========
   Pair  VSS x0  VSS x1  VDD x0  VDD x1  North end
   ====  ======  ======  ======  ======  =========
   0     4.28    5.88    6.28    7.88    158.769
   1     25.88   27.48   27.88   29.48   158.769
   2     47.48   49.08   49.48   51.08   158.769
   3     69.08   70.68   71.08   72.68   158.769
   4     90.68   92.28   92.68   94.28   158.769
   5     112.28  113.88  114.28  115.88  158.769
   6     133.88  135.48  135.88  137.48  158.769
   7     155.48  157.08  157.48  159.08  158.769
   8     177.08  178.68  179.08  180.68  158.769
   9     198.68  200.28  200.68  202.28  158.769
   10    220.28  221.88  222.28  223.88  94.580
   11    241.88  243.48  243.88  245.48  94.580
   12    263.48  265.08  265.48  267.08  94.580
   13    285.08  286.68  287.08  288.68  94.580
   14    306.68  308.28  308.68  310.28  94.580
   ====  ======  ======  ======  ======  =========

4.3 Chip connection
-------------------

The chip's M9 straps must be placed on the block's M9 pins, and every one of
the 30 straps must be connected, because the block's IR-drop figure assumes
each of them held at its supply (section 8). The straps of the four
unmirrored copies line up, and one chip strap can serve a strap position in
all four copies of the column. At each seam the straps
of two copies are 1.062 um apart. A chip strap that continues north from the
five pairs under the notch crosses the retransmission-timer block and must be
planned with it. Apart from the pins, M9 over the block is left open for the
chip's straps. The Pad layer is obstructed over the L.

5. Clocks
=========

5.1 Insertion and skew
----------------------

Each clock enters at its west pin (``clk`` on M6 at 72.592 um, ``apb_pclk``
on M6 at 82.000 um) and has its own tree inside the block. The insertion
delay from the pin is limited to 350 ps and the skew over all sinks, SRAM
clock pins included, to 80 ps, at every corner and for both clocks
(Ferrara-CCE Specification, section 10).

The figures below were given by ``make clock-report`` in run 21, on the
parasitics of the views. Insertion is the latest late arrival at a sink,
with the 5% derate and the input driver of the constraints. Skew is the
spread of the sinks' mean arrivals. ``clk`` has 12,979 sinks, six of them
SRAM clock pins, and ``apb_pclk`` has 1,000.

.. table:: Clock insertion and skew, run 21 (ps)

   ======  =============  ========  ==============  =========
   Corner  clk insertion  clk skew  pclk insertion  pclk skew
   ======  =============  ========  ==============  =========
   SS      331.9          42.8      205.0           26.1
   TT      262.0          35.7      159.3           22.7
   FF      225.0          32.6      135.0           20.9
   ======  =============  ========  ==============  =========

The insertion of ``clk`` at SS meets its limit by 18.1 ps. The sign-off of
run 21 gives 17.3 ps of skew among the port registers of ``clk`` at SS
(limit 55.6 ps).

5.2 Insertion in the models
---------------------------

The Liberty models carry each clock's insertion as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs on ``clk`` and ``apb_pclk``, so that the
chip's timing tool sees the latency of the block's tree. The models are
written without source latency and without the input driver of the
constraints, and the chip's tool adds the delay of its own driver and net.
At SS the rising-edge arcs of ``clk`` are 243.7 ps (min) and 297.1 ps (max)
in run 21, and ``make check-views`` found them equal to the routed block.

5.3 Matching copies
-------------------

The four copies have the same layout, netlist and pin offsets. Each has
therefore the same insertion delay from its ``clk`` pin and the same model
arcs. The
``clk`` pins of the column stand at x = 0 and y = 72.592 + 159.3k um, for
copy k counted from the south, and the ``apb_pclk`` pins at y = 82.000 +
159.3k um. The copies match their neighbours' timing when the chip delivers
each clock to the four pins with matched arrival, and the skew between two
copies is then the chip's own skew at their pins.

6. Resets
=========

Each domain has its own active-low reset, and the two are independent. A
reset pin may be asserted and released at any time, with no timing relation
to its clock. The block does not reset asynchronously, however. Each pin is
sampled by a two-flip-flop synchronizer in its own domain and then applied
synchronously, to control state only, since data registers have no reset
(Ferrara-CCE Specification, section 8.1). Assertion and release both take
effect at the second rising edge of the clock after the pin changes, so a
reset acts only while its clock runs. The behaviour of each reset is given
below (Ferrara-CCE Interface Specification, section 6).

.. table:: Resets

   ======================  ======================================  ======================================
   Item                    ``rst_n``                               ``apb_presetn``
   ======================  ======================================  ======================================
   domain                  ``clk``                                 ``apb_pclk``
   active                  from the second rising edge after the   as for ``rst_n``, and the APB port
                           pin falls to the second rising edge     stays in reset two cycles longer,
                           after it rises                          until the configuration registers
                                                                   have left reset
   outputs in reset        ``ack_ready`` and ``upd_valid`` are 0   ``apb_pready`` and ``apb_pslverr``
                           from the third cycle after the first    are 0 from the fourth edge after
                           edge that samples the pin low           the fall. An access is abandoned.
   state after reset       ACKs in flight are lost, every flow     APB registers at their reset values.
                           is unseen, DROP_COUNT is 0. The APB     The core keeps its configuration and
                           registers keep their values.            flow state, and ACK traffic goes on.
   ready after release     sweep of 256 slots (512 cycles), load   ``apb_pready`` is 0 until at least
                           of the configuration, core ready, and   the fourth rising edge of
                           ``ack_ready`` 16 cycles later           ``apb_pclk`` after the pin rises
   ======================  ======================================  ======================================

The first load after a core reset is acknowledged by the APB side, so
``ack_ready`` first rises only once ``apb_pclk`` runs and ``apb_presetn`` has
been released. The number of cycles at the rated clocks is given in the
Ferrara-CCE Interface Specification, section 6. The effects of a reset on a COMMIT or FLOW_CLEAR in progress
are given in the Ferrara-CCE Interface Specification, section 6.

The interface gives no minimum low time, but a low level that no rising edge
of the clock samples has no effect. The four-state reset run holds ``rst_n``
low for 9 ns and ``apb_presetn`` for 20 ns, and the testbench holds
``apb_presetn`` low for four ``apb_pclk`` cycles in its FLOW_CLEAR episodes.

In both modes the constraints bound each reset to one ``clk`` period
(1,111 ps, without clock latency) from its pin, with no hold check, because
each reaches only its synchronizer. The resets have no port budget. The
Liberty models give each reset a setup arc to its clock and no hold arc.

7. Timing Models
================

7.1 Late and early models
-------------------------

Each model is written from the routed block at its own corner, on the SPEF of
that corner, from the constraints of its mode without the driving cell. The
block meets the port budgets of the Ferrara-CCE Specification, section 11.
The ACK and update buses are budgeted at 445 ps each way from the mean clock
arrival at the port registers, and APB at 2.5 ns. The models give the
block's setup, hold and clock-to-output arcs at each port.

Each corner has a late model (``ferrara_cce_SS.lib`` for example) and an
early model (``ferrara_cce_SS_early.lib``). The kit gives every input pin a
capacitance range, and early analysis loads each net with the low end of it,
so the block's early clock-to-output is shorter than its late one. The early
model holds the early delays, output slews and pin capacitances, and is
otherwise the same as the late model. The largest shift of a table from the
late model to the early one is given below.

.. table:: Largest late-to-early shift, run 21

   ======  ==========
   Corner  Shift
   ======  ==========
   SS      27.5 ps
   TT      19.5 ps
   FF      15.0 ps
   ======  ==========

The early model must be read as the minimum library of its corner
(``read_liberty -min`` or ``define_scene -liberty_min`` in OpenSTA), or the
chip's hold checks at the block's outputs are optimistic by that much. The
models carry no power data.

7.2 Shift-mode models
---------------------

Each corner also has a late and an early shift-mode model
(``ferrara_cce_SS_shift.lib`` and ``ferrara_cce_SS_shift_early.lib``), for
the chip's scan timing with ``ferrara_cce_shift.sdc``. These models hold the
setup and hold arcs of ``scan_in``, ``scan_en`` and ``scan_mode`` and the
clock-to-output of ``scan_out``. They are written from the shift constraints
without the mode's case analysis, because OpenSTA passes no clock edge
through a clock gate whose SE pin is held at 1, and the registers behind the
gates would get no arc. The functional models have no hold arc at
``scan_in``, since the functional constraints exclude it, and must not be
used for shift timing.

Each scan output whose chain ends far from its pin is repeated about every
60 um. The port net is then short, and the models' lumped load describes
it.

7.3 Agreement with the routed block
-----------------------------------

``make check-views`` times the routed block and each model in a harness of
its own with the same port constraints, the early model read as the minimum
library, and compares every port's worst setup and hold slack and each
clock's insertion delay. The limit is 10 ps. The results of run 21 are
given below.

.. table:: Models against the routed block, run 21

   ======  ===================  ===================  ==================
   Corner  Figures, func        Figures, shift       Largest difference
   ======  ===================  ===================  ==================
   SS      1,024                1,036                0.7 ps
   TT      1,024                1,036                0.7 ps
   FF      1,024                1,036                0.7 ps
   ======  ===================  ===================  ==================

The SRAM macros have one typical timing view, which serves every corner with
a derate of 10% in place of the 5% of the cells. Paths through the macros
are therefore estimates at SS and FF.

8. Power and IR Drop
====================

The block's share of the chip's static IR-drop budget is 3% of the supply
per rail, measured from its M9 pins with each SRAM macro counted as active at
3 mW. The chip's drop from its bumps to those pins adds to it and must be
budgeted at the chip level. The sign-off analysis of run 21 is static, at
0.70 V, and holds each net at its supply over all 15 of its M9 pin shapes, so
its figure holds only with every strap connected.

The power and IR-drop figures of run 21 are listed below.

.. table:: Power and IR drop, run 21

   =================================  ===============================  =========
   Figure                             Value                            Limit
   =================================  ===============================  =========
   static IR drop, VDD                0.59% (4.15 mV)                  3%
   static IR drop, VSS                0.59% (4.12 mV)                  3%
   power at the workload, TT          55.9 mW                          none
   =================================  ===============================  =========

The workload is the testbench's ``workload`` run, 640 ACKs at full rate over
96 flows. The six SRAM macros are counted at 3 mW each, and the activity
comes from a simulation without cell delays, so glitch power is not
included. The sign-off report of run 21 divides the 55.88 mW into 33.39 mW
in the SRAM macros (their Liberty view and the 3 mW each), 9.88 mW in
combinational cells, 6.76 mW in the clock tree and 5.84 mW in sequential
cells, and gives 1.19 mW of leakage.

9. Scan
=======

Every flip-flop of both domains is a scan flip-flop (SDFH), stitched by
location into eight chains, chain k running from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched one clock domain after the other,
so only one chain changes clock. The chains of run 21 are listed below.

.. table:: Scan chains, run 21

   =====  ======  ==========================================
   Chain  Stages  Clock
   =====  ======  ==========================================
   0      1,747   ``clk``
   1      1,746   ``clk``
   2      1,747   ``clk``
   3      1,746   ``clk``
   4      1,747   ``clk``
   5      1,746   ``clk``
   6      1,747   ``clk``
   7      1,746   ``clk`` (746), then ``apb_pclk`` (1,000)
   =====  ======  ==========================================

Chain 7 passes from ``clk`` to ``apb_pclk`` after its 746th stage. A lockup
latch clocked by ``clk`` (``scan_lockup_7_746``, a DLLx1) stands between the
last ``clk`` stage and the first ``apb_pclk`` stage, so that the hold check
between the two clock trees is met in shift. It is the block's only latch.

The chains invert, because the library's scan flip-flop has an inverted
output only (QN). A pattern therefore appears at ``scan_out`` inverted where
a chain has an odd number of stages.

In the shift mode ``scan_en`` and ``scan_mode`` are held at 1, and both
clocks run at 10 ns. The shift constraints define the two clocks with the
same waveform and time the lockup latch and the scan ports against both, so
the block's shift timing assumes their edges are aligned at its pins. Every
port is budgeted at 4.0 ns of input and output delay in this mode, 40% of the
10 ns tester period. ``scan_en`` is also the test enable of every clock gate,
and with ``scan_mode`` at 1 the SRAM chip enables are held low. In run 21 the
scan shift simulation (``make scan-sim``) shifted a pattern through all
eight chains of the final netlist, 13,972 stages in 3,510 cycles at 10 ns,
and it passes. No test patterns come with the hand-off, and no fault coverage
was measured.

In functional use ``scan_en`` and ``scan_mode`` must be tied to 0.
``scan_in`` then has no effect and ``scan_out`` has no defined value, and the
functional constraints bound both to one ``clk`` period with no hold check.

10. Reference Model and Chip-level Test
=======================================

The behaviour of the block is given by the Ferrara-CCE Specification
(``doc/specification.rst``) and the Ferrara-CCE Interface Specification
(``doc/interface.rst``). The bit-exact reference model is
``model/cce_model.py``, which runs a self test when it is run on its own.
``model/make_cases.py`` writes from the model the stimulus and the expected
updates of each testbench run, ``<run>.stim.hex`` and ``<run>.expect.hex``,
to the folder given by ``--out`` (``tests/cases`` of the repository when none
is given). Run names given as arguments limit it to those runs. In the
hand-off, where the vectors are in ``model/tests/cases``, it is run from
``model/`` with ``--out tests/cases``.

The testbench ``ferrara_cce_tb.v`` (``tb/`` in the repository, ``model/`` in
the hand-off) instantiates ``ferrara_cce`` by its ports and drives them only.
It reads ``tests/cases/<run>.stim.hex`` and ``tests/cases/<run>.expect.hex``
from the folder it runs in, which is ``model/`` in the hand-off. Its options
are listed below.

.. table:: Testbench options

   ====================  =========================================================
   Option                Meaning
   ====================  =========================================================
   ``+test=<run>``       the run to play, ``workload`` when none is given
   ``+period_ns=<t>``    period of ``clk``, 1.111 ns when none is given
   ====================  =========================================================

The runs are ``workload``, ``clear``, ``distance``, ``distance_gaps``,
``bank``, ``commit``, ``reset_commit``, ``core_reset``, ``apb_reset``,
``errors``, ``registers`` and ``drop_reset``. The bench runs ``apb_pclk`` at about 5 ns,
drifting against ``clk`` by up to 39 ps a cycle, ties ``scan_en`` and
``scan_mode`` to 0, and drives ``scan_in`` with a pattern that changes every
cycle. It compares every update, in order, with the model's, prints its
figures on ``FIGURE`` lines and ends with ``BENCH PASS`` or ``BENCH FAIL``.
The bench uses SystemVerilog strings and automatic tasks.

To run the vectors on the netlist, ``ferrara_cce.v`` is compiled with the
bench in place of the RTL, together with three kinds of model:

* The SRAM macro model ``fakeram_256x128.v``, in ``tb/models`` of the
  repository and ``model/models`` of the hand-off.
* The clock gate model ``ICGx1_ASAP7_75t_L.v``, in ``tb/cells`` and
  ``model/cells``. Its behaviour serves each ICG cell of the netlist (ICGx2
  and ICGx3, SLVT) under that cell's name.
* Models of the kit's standard cells, which the hand-off does not carry. The
  repository's ``scripts/scan_shift_sim.py`` builds them with Yosys from the
  kit's TT Liberty for its own runs.

The sign-off of run 21 ran the twelve runs on the synthesized and the final
netlists, and all 24 pass. These runs check the netlist's function and not
its timing, because the bench has no SDF annotation. ``scripts/xcheck_reset.py
--netlist <file>`` runs the four-state reset check on a netlist in place of
the RTL. In run 21 it ran on the RTL.

11. Not Checked
===============

The following were not checked, or were checked in part only, for the reasons
given.

.. table:: Not checked

   ============================  ==============================================================
   Item                          Extent and reason
   ============================  ==============================================================
   LVS of two stacked copies     not run, because the kit has no LVS deck. The seam check of
                                 run 21 covers DRC, contacts, supply shorts and spacing at the
                                 seam (section 1.2).
   LVS of the block              no device was extracted, because the kit has no LVS deck. The
                                 sign-off of run 21 traced the GDS's metal and vias to the
                                 cells' pins.
   antennas                      not judged, because the ASAP7 kit has no antenna rules
   SRAM macros                   no layout in the GDS, so DRC, LVS and the seam check do not
                                 see inside them. Their outlines were measured at the seam
                                 instead, 1.057 um apart (run 21). Their timing view is
                                 typical only (section 7.3).
   DRC of the block              the sign-off of run 21 ran the kit's deck on 103 of the die's
                                 512 windows, and does not judge the 20 rules that stock
                                 blocks break too (59,795 markers)
   other neighbours              the seam check covers the north and south edges of two copies
                                 only. The notch and the west and east edges were not checked
                                 against the blocks placed there.
   parasitic corners             one set of extraction rules serves every corner
   gate-level timing             the gate-level runs have no SDF annotation (section 10)
   equivalence in scan           the final netlist was compared with the RTL with ``scan_en``
                                 and ``scan_mode`` at 0 only, and ``scan_out`` was not
                                 compared. Two of 42,878 compare points rest on 20,000 random
                                 cycles (run 21).
   glitch power                  not included in the power figure (section 8)
   test gaps                     the wrap of DROP_COUNT, FLOWS other than 512 and the scan
                                 outputs in functional use are not tested (Ferrara-CCE
                                 Verification, section 3)
   ============================  ==============================================================
