.. ============================================================================
.. integration.rst            Chip integration notes
.. ============================================================================

==================================
Ferrara-CCE Integration Notes
==================================

1. Placement on the Chip
========================

Four copies of ``ferrara_cce`` stand in one column, one per 200G port, between
the receive pipelines to the west and the transmit schedulers to the east.
The copies are placed unmirrored (R0), with the north edge of one on the south
edge of the next. The northeast notch of each copy is left to the port's
retransmission-timer block.

The bounding box height is an even number of 0.27 um rows, so the rail at the
north edge of one copy is the same supply as the rail at the south edge of the
copy above it. No signal pin and no signal wire lies on the north or south
edge.

2. Pins
=======

Signal pins lie on M4 and M6 on the west and east edges only, at offsets fixed
by the pin table of the implementation (``flow/pins.csv``). Every copy has its
pins at the same offsets, so the buses of the column route straight across.
The supply pins ``VDD`` and ``VSS`` are the block's M9 straps. The chip's M9
straps must be placed on them.

3. Clocks and Resets
====================

``clk`` (900 MHz) and ``apb_pclk`` (200 MHz) are asynchronous to each other.
The clock insertion delay from the west ``clk`` pin to the registers is given
in each Liberty view, and is held within 350 ps with 80 ps of skew, so that
neighbouring copies match. ``rst_n`` and ``apb_presetn`` may be asserted at
any time. Each is synchronized inside the block.

4. Timing Views
===============

The block is delivered with Liberty views at SS (0.63 V, 100 C), TT and FF,
each written from the routed block at its own corner, from constraints
without a driving cell. The views include the port budgets of the Ferrara-CCE
Specification, section 11. The ACK and update buses are budgeted at 445 ps
each way from the mean clock arrival at the port registers, and APB at
2.5 ns.

Each corner has a late view, ``ferrara_cce_SS.lib`` for example, and an
early view, ``ferrara_cce_SS_early.lib``. The kit gives every input pin a
capacitance range, and early analysis loads each net with the low end of it,
so the block's early clock-to-output is shorter than its late one. The
largest shift of a table from the late view to the early one is 25.4 ps at
SS, 17.7 ps at TT and 13.5 ps at FF (run 16). The early view holds the early
delays, output slews and pin capacitances, and is otherwise the same as the
late view. It must be read as the minimum library of its corner
(``read_liberty -min`` or ``define_scene -liberty_min`` in OpenSTA), or the
chip's hold checks at the block's outputs are optimistic by that much.

Each corner also has a late and an early shift-mode view
(``ferrara_cce_SS_shift.lib`` and ``ferrara_cce_SS_shift_early.lib``), for the
chip's scan timing, with its own SDC (``ferrara_cce_shift.sdc``). These views
hold the setup and hold arcs of ``scan_in``, ``scan_en`` and ``scan_mode``
and the clock-to-output of ``scan_out``. They are written from the shift
constraints without the mode's case analysis, because OpenSTA passes no
clock edge through a clock gate whose SE pin is held at 1, and the registers
behind the gates would get no arc. The functional views have no hold arc at
``scan_in``, since the functional constraints exclude it, and must not be
used for shift timing.

Each scan output whose chain ends far from its pin is repeated about every
60 um, so the port net is short and the views' lumped load describes it.

5. Power
========

The static IR drop inside the block is held within 3% of the supply per rail,
measured from the block's M9 pins. The chip's drop from its bumps to those
pins adds to it and must be budgeted at the chip level. For IR analysis each
active SRAM macro is counted at 3 mW.

6. Test
=======

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, balanced
within 5% of their length, with ``scan_en`` and ``scan_mode`` held at 1 during
shift and both clocks at 10 ns. The chains invert, because the library's scan
flip-flop has an inverted output only. In functional use ``scan_en`` and
``scan_mode`` must be tied to 0.
