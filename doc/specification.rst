.. ============================================================================
.. specification.rst          Ferrara-CCE block specification
.. ============================================================================

=============================
Ferrara-CCE Specification
=============================

1. Design
=========

Ferrara-CCE is the congestion-control rate engine of one 200G port of an 800G
RDMA NIC. For every acknowledgment (ACK) it compares the in-band telemetry of
up to five hops with the telemetry of the flow's previous ACK, finds the
bottleneck hop, smooths the flow's utilization and computes a new congestion
window in the manner of HPCC. The window is sent on a valid-only rate-update
bus.

The block is one hardened level, ``ferrara_cce``, built flat in ASAP7. The core
clock ``clk`` runs at 900 MHz (1.111 ns) and accepts one ACK every two cycles
(450 M ACK/s). The APB clock ``pclk`` runs at 200 MHz, asynchronous to ``clk``.
Flow state for 512 flows is kept in six ``fakeram_256x128`` macros. The four
copies of the block on the NIC stack in a column, so the block is an L-shaped
macro with pins on its west and east edges only.

The ports, the register map and the behaviour seen at them are given in the
Ferrara-CCE Interface Specification. This document gives the arithmetic, the
pipeline, the memories, the floorplan and the clocking.

2. Parameters
=============

The block has one sizing parameter. The floorplan of section 9 serves 512
flows only. Another flow count needs a new macro arrangement and outline.

.. table:: Sizing parameter

   =========  =======  ===========================================
   Name       Value    Range and meaning
   =========  =======  ===========================================
   FLOWS      512      256, 512 or 768 flows (3, 6 or 9 macros)
   =========  =======  ===========================================

The flow index is 10 bits wide for every value of FLOWS. The bank of a flow is
its index divided by 256 and its macro address is the low eight bits.

3. Data Formats
===============

Every figure is an unsigned integer or an unsigned fixed-point number. Products
and quotients truncate toward zero. Sums saturate at the largest value of their
format. Timestamps and byte counts wrap, so their differences are taken modulo
their width. The formats below are exact, because the testbench compares the
block with the reference model bit for bit.

.. table:: Formats

   ==================  ======  ========  ===================================
   Quantity            Bits    Format    Unit or meaning
   ==================  ======  ========  ===================================
   hop timestamp       24      integer   ns, wraps
   hop bytes           20      integer   bytes transmitted, wraps
   hop queue           16      integer   bytes queued
   speed code          4       integer   index of the reciprocal tables
   rate                24      Q8.16     bytes per ns, saturating
   RATE_RECIP          16      Q0.16     1 / B, with B in bytes per ns
   QUEUE_RECIP         32      Q0.32     1 / (B x BASE_RTT), per byte
   hop utilization u   16      Q4.12     saturating at 65535
   weight w            12      Q0.12     0 to 4095
   utilization U       16      Q4.12     smoothed, per flow
   TARGET_U            16      Q4.12     target utilization
   window factor f     16      Q4.12     saturating at 65535
   windows W, Wc       24      integer   bytes, saturating at 2^24 - 1
   sequence numbers    24      integer   wraps, compared serially
   ==================  ======  ========  ===================================

QUEUE_RECIP is held in Q0.32 because 1 / (B x T) in Q0.16 is zero for any
round trip above 2.6 us at 200G. With B = 25 bytes per ns and BASE_RTT = 10 us,
QUEUE_RECIP is 2^32 / 250,000 = 17,179, and a standing queue of 60,000 bytes
adds 982 (0.24) to u.

4. Window Computation
=====================

4.1 Per-hop lanes
-----------------

Each ACK carries a hop count H and five hop records. A record holds a speed
code, a timestamp, a byte count and a queue length. The flow's stored state
holds the previous ACK's five records (without speed codes), the previous hop
count H\ :sub:`prev`, and a seen flag.

Lane i (0 to 4) compares record i with the stored record i:

::

   dt(i)   = (ts(i) - ts_prev(i)) mod 2^24
   db(i)   = (bytes(i) - bytes_prev(i)) mod 2^20
   qmin(i) = min(queue(i), queue_prev(i))
   rate(i) = min((db(i) << 16) / dt(i), 2^24 - 1)
   rt(i)   = min((rate(i) x RATE_RECIP[speed(i)]) >> 20, 65535)
   qt(i)   = min((qmin(i) x QUEUE_RECIP[speed(i)]) >> 20, 65535)
   u(i)    = min(rt(i) + qt(i), 65535)

A lane is valid when the flow is seen, i < H, i < H\ :sub:`prev` and
dt(i) is not zero. A zero time difference carries no rate information, so that
lane takes no part in the maximum.

4.2 Bottleneck
--------------

The bottleneck is the valid lane with the largest u(i). Where two lanes are
equal the lower index wins. The bottleneck gives u and dt. With no valid lane,
u and dt are both zero, which gives a weight of zero and leaves U unchanged.

4.3 Utilization
---------------

With T = BASE_RTT:

::

   w  = min((min(dt, T) << 12) / T, 4095)
   U' = ((4096 - w) x U + w x u) >> 12

U is the flow's utilization after its previous ACK. The weight is limited to
4095 because a weight of 1.0 does not fit Q0.12. U' never exceeds 65535.

4.4 Window
----------

::

   f = 65535                                 if U' = 0
   f = min((TARGET_U << 12) / U', 65535)     otherwise

   multiplicative = (U' >= TARGET_U) or (stage >= STAGE_LIMIT)
   W = min(((Wc x f) >> 12) + ADD_STEP, 2^24 - 1)     if multiplicative
   W = min(Wc + ADD_STEP, 2^24 - 1)                   otherwise

W is sent as ``upd_window``. The reference window Wc, the increase stage and
the last-update sequence change only once per round trip, when ``ack_seq`` is
after the last-update sequence:

::

   after = 0 < (ack_seq - last_update) mod 2^24 < 2^23

   if after:
       Wc          = W
       last_update = ack_snd_nxt
       stage       = 0                        if multiplicative
       stage       = min(stage + 1, 15)       otherwise

When ``after`` holds, the stage returns to zero if the step was
multiplicative, whether it lowered or raised the window.

4.5 First ACK of a flow
-----------------------

An ACK whose flow is not seen stores its records and hop count, sets the seen
flag, and sets U = 0, Wc = INIT_WINDOW, stage = 0 and last_update =
``ack_snd_nxt``. Its update reports W = INIT_WINDOW. A flow is unseen after a
core reset and after FLOW_CLEAR.

4.6 Dropped ACKs
----------------

An ACK with a flow index of FLOWS or more, or a hop count above 5, is accepted
and dropped. It changes no flow state, produces no update and increments
DROP_COUNT. A hop count of 0 is legal and gives a weight of zero.

5. Pipeline
===========

5.1 Slots
---------

The core works in slots of two cycles. The first cycle of a slot is phase A
and the second is phase B. An ACK is accepted only at the end of a phase B
cycle, so it is in the ACK register during the following phase A cycle, which
is its cycle 0. In the table below, cycle n of an ACK is the n-th cycle after
that edge. Every even cycle is phase A and every odd cycle is phase B. The
pipeline never stalls once an ACK is accepted.

.. table:: Pipeline stages

   ========  ===============  ============================================
   Cycles    Unit             Work
   ========  ===============  ============================================
   0         cce_ack_in       ACK register, index and hop-count checks
   1         cce_issue        in-flight match, bank and address
   2         cce_ctx_mem      read of macros A, B and C
   3         cce_ctx_mem      bank mux, read register, write of A and B
   4         cce_hop_lane     time and byte differences, queue minimum
   5 to 16   cce_div          rate quotient, two bits a cycle
   5 to 16   cce_hop_lane     queue term, in parallel
   17, 18    cce_hop_lane     rate term and saturating sum u(i)
   19, 20    cce_max          bottleneck hop and its dt
   21 to 27  cce_ewma         weight, through a 13-bit quotient divider
   28, 29    cce_ewma         utilization loop
   30 to 37  cce_window       factor, through a 16-bit quotient divider
   38, 39    cce_window       window loop
   40        cce_upd_out      rate-update register, macro C write register
   41        cce_ctx_mem      write of macro C
   ========  ===============  ============================================

The update register is loaded 40 cycles after the accepting edge, against the
limit of 48 set by the requirements.

The context of an ACK (flow, sequence numbers, hop count, distance, first-ACK
flag and the old fields of macro C) moves in registers that advance once per
slot, so each field costs one register per slot stage rather than one per
cycle.

5.2 Dividers
------------

One pipelined divider, ``cce_div``, serves all three divisions. It retires two
quotient bits per cycle and saturates its quotient. Each of its stages serves
the two cycles of a slot, so a 24-bit quotient takes six stages and twelve
cycles.

.. table:: Divisions

   ============  ==========  =========  ========  ========
   Use           Dividend    Divisor    Quotient  Cycles
   ============  ==========  =========  ========  ========
   rate          db << 16    dt         24 bits   12
   weight        x << 12     T          13 bits   7
   factor        TARGET_U    U'         16 bits   8
                 << 12
   ============  ==========  =========  ========  ========

A quotient that does not fit its width, or a division by zero, gives the
largest value of the width. Every caller then limits the quotient as section 4
states.

6. Memories
===========

Each bank holds 256 flows in three macros, A, B and C. Each macro does at most
one read and one write per slot. Reads take phase A and writes phase B, so a
read and a write never meet on one macro. A and B are written in cycle 3,
because their contents come from the ACK alone. C is written in cycle 41, when
utilization and the window are known.

.. table:: Word layout

   =====  =========  ==========================================
   Macro  Bits       Contents
   =====  =========  ==========================================
   A      59:0       hop 0 record
   A      119:60     hop 1 record
   A      120        seen flag
   A      123:121    hop count of the stored records
   A      127:124    zero
   B      59:0       hop 2 record
   B      119:60     hop 3 record
   B      127:120    zero
   C      59:0       hop 4 record
   C      75:60      U
   C      99:76      Wc
   C      103:100    stage
   C      127:104    last_update
   =====  =========  ==========================================

A stored record is ``{timestamp[23:0], bytes[19:0], queue[15:0]}``, the ACK's
record without its speed code. Every macro pin is driven by a register. The
chip enables are low in idle cycles and whenever ``scan_mode`` is 1.

After every core reset a sweep writes zero to every word of every macro, one
address of all macros in each phase B cycle, 256 slots in all. The sweep clears
every seen flag and leaves no word undefined in simulation.

7. Forwarding
=============

7.1 Distances
-------------

A second ACK of a flow may arrive in the next slot and must see the results of
the first. ACK n writes C in its cycle 41, which falls between the C reads of
the ACKs 19 and 20 slots after it. So an ACK reads a stale C word when the
youngest older ACK of its flow is 1 to 19 slots older, and a fresh word from 20
slots on.

At issue each ACK compares its flow with the flows of the 19 older slots and
takes the distance d of the youngest match (0 for none). A and B are fresh at
every distance, because they are written in cycle 3 and read in cycle 2.

7.2 Sources by distance
-----------------------

The tables and histories below advance in every slot, with a valid bit per
entry where one is needed, and are never held by a stage's valid bit. Empty
slots must move them too, or the distances would be wrong.

.. table:: Source of each stored value

   ============================  =============  ===============  ===========
   Value                         d = 1          2 <= d <= 19     d = 0
   ============================  =============  ===============  ===========
   hop 4 record                  record table   record table     macro C
   U                             loop register  U history        macro C
   Wc, stage, last_update        loop register  window history   macro C
   hop 0 to 3 records, seen, H   macros A, B    macros A, B      macros A, B
   ============================  =============  ===============  ===========

The record table holds the hop 4 record of each of the 19 older slots. Each
loop closes in two cycles, so the result of an ACK in its cycle 29 (or 39) is
in the loop register in time for the next slot's ACK. The histories hold the
loop results of slots 2 to 19 back.

7.3 FLOW_CLEAR
--------------

A clear enters the pipeline as a pseudo-ACK in a slot of its own, for which
``ack_ready`` stays low. It runs through cycles 0 to 3, writes the A word of
its flow with the seen flag 0 in cycle 3, and invalidates every entry of its
flow in the in-flight match. A later ACK of the flow therefore finds no match,
reads a clear A word and is treated as the first ACK of the flow. Older ACKs of
the flow still in flight finish normally and write C, which the first ACK
afterwards overwrites.

8. Configuration and Clock Domains
==================================

8.1 Resets
----------

``rst_n`` and ``apb_presetn`` are each sampled by a two-flip-flop synchronizer
in their own domain and then applied synchronously, to control state only.
Data registers have no reset. While a domain is in reset, its port accepts
nothing (``ack_ready`` low, ``apb_pready`` low).

8.2 Crossings
-------------

Every request between the domains is a four-phase level handshake through
two-flip-flop synchronizers. Each side returns its own half to idle in its own
reset, and the other side returns to idle when it sees that. The APB side sees
a core reset as core ready at 0, and holds its commit, clear and drop requests
at 0 until core ready rises again. Multi-bit values (configuration, the
clear's flow index, the drop count) are held stable by their sender for as
long as the handshake that qualifies them is active.

The drop count needs one more rule, because the APB side can still close a
drop handshake with a sample after the core's half has dropped in a core
reset. After its own reset the core takes a drop request only once it has seen
the request at 0, so its count register never changes while the APB side
holds the request and sees the acknowledgment.

.. table:: Handshakes

   ===========  ===========  =================================================
   Name         Requester    Purpose
   ===========  ===========  =================================================
   load         core         copy the register file into the core's copy
   commit       APB          ask the core to drain and load (CTRL.COMMIT)
   clear        APB          FLOW_CLEAR of one flow
   drop         APB          sample DROP_COUNT, repeated continuously
   core ready   core         a level, readable in STATUS
   ===========  ===========  =================================================

8.3 Loading the configuration
-----------------------------

The core uses its own copy of the configuration, loaded whole by the load
handshake. The core requests a load in two cases:

* after each core reset, at the end of the sweep and before ``ack_ready``
  first rises;
* after a commit request, once it has stopped accepting ACKs and its pipeline
  is empty.

The APB side acknowledges a load request and holds every configuration write
(``apb_pready`` low) while the load is in progress, so the sampled registers
are stable. The core copies them in the cycle in which it sees the
acknowledgment.

An APB reset drops the load and commit handshakes at once and resets the
configuration registers two ``pclk`` cycles later, to avoid a load that
catches bits while they change. The core abandons a commit load whose commit
request has fallen. An APB reset alone therefore leaves the core's copy
unchanged, or completes a load with the values from before the reset.

Core ready is raised after the first load that follows a core reset.
``ack_ready`` may rise 16 cycles later, so the APB side sees core ready before
any ACK is accepted. While core ready is low, COMMIT and FLOW_CLEAR complete at
once in the APB domain, because the load and sweep at the end of the core
reset will take the new values and clear every flow.

9. Floorplan
============

9.1 Outline
-----------

The outline is an L. The bounding box is twice as wide as it is tall, and the
northeast corner is notched by 35% of the width and 40% of the height for the
port's retransmission-timer block. With A the cell area of the placed netlist
(scan flip-flops included) and M the area of the six macros (8,427 um2), the
L core is (A + M) / 0.54 and the bounding box is the L area / 0.86. The
bounding box height must be an even number of 0.27 um rows, so that
identical copies that abut on the north and south edges meet VSS on VSS. The
outline is computed once from the first synthesis and then frozen.

The notch holds no cell, row, wire, via, pin or grid shape. The rows start two
rows inside the north and south edges and 20 sites inside the west and east
edges, so that no rail or strap of one copy reaches the next copy or the
signal pins. Copies in the column therefore face each other with VSS rails
and share none.

The synthesis of the current RTL (run 3 of the run table) gives A =
15,268 um2 with scan flip-flops counted. The bounding box is then 318.60 by
159.30 um (590 rows), the notch 111.5 by 63.7 um, and the start utilization
over the L 54.3%. The number of row pairs must be 3 modulo 4, so that the
macro pins, with the macro tops on the core edge, fall on the M4 tracks. The
first synthesis (section 13) gave a 582-row outline, which the area added
for timing in the lanes outgrew.

9.2 Macros
----------

The six macros stand upright (84 um tall) in one row along the north edge of
the west part, their top edges on the core edge. Each pair holds one macro kind
of both banks, face to face across a pin channel. The west macro of a pair is
R180 and the east macro MX, so the clock, enable and address pins of both lie at
the channel mouth and the read data at its far end. The pairs run A, B and C
from west to east, so that C is beside the notch, where the loops that use it
are placed.

9.3 Regions
-----------

Logic is guided to regions at the start of global placement, not fenced. The
guides are given in the table below. The rest of the core, with the top
10 um of the band, the macro channels and the area east of macro C below the
notch, has no guide and takes the slot context, the bank multiplexers and
the clock tree.

.. table:: Placement guides

   ================  ============================================  ==============================
   Guide             Area                                          Units
   ================  ============================================  ==============================
   west strip        west of the macro row, from its lower edge    register file, core copy of
                     to the north edge                             the configuration,
                                                                   synchronizers
   issue corner      the south band west of x = 24 um              ACK register, issue
   lanes             the south band less its top 10 um, in five    the five lanes, one strip each
                     strips stacked from the south edge
   east region       east of macro C, from the macro row's lower   maximum, EWMA, window and the
                     edge, under the notch and beside macro C      update register
   ================  ============================================  ==============================

The guides set where each unit starts, and the timing-driven placement then
moves most of the logic away from its guide. The first table below gives the
cell density of each region after placement in runs 16 and 17, and the second
the share of each unit's cell area that lies in its own guide
(``make region-density``).

.. table:: Cell density by region after placement, runs 16 and 17

   =============================  ===============
   Region                         Cell density
   =============================  ===============
   west strip                     32.4%
   macro channels                 51.0%
   beside macro C                 58.5%
   under the notch                34.0%
   issue corner                   50.2%
   lane strips 0 to 4             41.3% to 48.5%
   top of the band                49.2%
   all rows                       46.4%
   =============================  ===============

.. table:: Share of each unit in its own guide, runs 16 and 17

   ================================  ==============
   Units                             In own guide
   ================================  ==============
   register file, configuration      8.3%
   ACK register, issue               15.3%
   lanes                             14.3% to 37.8%
   maximum, EWMA, window             25.2%
   update register                   85.4%
   ================================  ==============

Only the update register holds to its guide, at the east pins. The ACK
register and issue lie mostly beside macro C (80% of their area), next to
the context memory, and the lanes mix across the height of the band. The
area under the notch is lightly used, and the last 50 um or so of the band's
east end holds almost no cells.

The L is not filled further because the clock tree must then reach further
east. A placement at a density of 0.54, matched to the utilization, with the
update register guided to the east pins (run 18) raised the density under
the notch to 44%, but the clock insertion by 9.9 ps on the tree's estimates,
which would exceed the 350 ps limit of section 10. It also took 4.4% more
wire and three times the hold repairs. The placement density stays at 0.62.

9.4 Pins
--------

All signal pins are on M4 and M6 at offsets fixed by one pin table, identical
on every copy. The ACK bus, APB, scan, clock and reset pins are on the west
edge, and the update bus on the east edge below the notch. ``clk`` and the
resets are at the height of the lower edge of the macro row, the ACK pins face
the south band, and the APB and scan pins lie north of ``clk``. No pin is on
the north or south edge.

9.5 Power grid
--------------

The grid uses rails on M1 and M2, M5 to M7 straps and the block's own mesh on M8 and M9,
with the supply pins on M9, which is what the chip straps to. Signals route on
M1 to M7. The static drop limit of 3% per rail is the block's share. The
chip's drop from the bumps to the M9 pins adds to it. Each active macro is
counted at 3 mW. The rails connect M1 to M2 and M2 to the M5 straps, as in
the kit's own grid, since vias stacked from M1 straight to M5 stand within
the corner spacing of signal V1 cuts.

10. Clocking
============

The clock enters at the west ``clk`` pin and runs east on a trunk of two
BUFx16f repeaters, one at the pin and one midway, on M6 and M7, with a
double-spacing rule, just under the macro row, to the centre of the sinks,
where the tree is rooted. Each clock
gate is split by location into copies that drive at most 20 registers within
30 um, so the tree stops at the gates. The copies are legalised before the
tree is built, so that no two share a location. Each of the six macro clock
pins has a buffer of the leaf kind beside it, fed from the nearest leaf
buffer that drives clock gates, so that the buffer stands in for a gate and
the macro is clocked at the registers' depth. A register that the tree
builder leaves on a net that also drives tree buffers is moved to the
nearest leaf net, because such a net is long and its slew too slow for a
clock pin. Every register bank that loads only when its stage holds an ACK
is clocked through an integrated clock gate whose enable is that stage's
valid bit and whose test enable is ``scan_en``.

The insertion delay is at most 350 ps from the west pin and the skew at most
80 ps over all sinks, macro clock pins included, at every corner, so that the
copies in the column match their neighbours' timing. The budget per level
below is for the slow corner.

.. table:: Insertion delay budget at SS

   ==========================  =========
   Level                       Budget
   ==========================  =========
   port buffer                 30 ps
   trunk, 150 um on M6 and M7  120 ps
   branch buffers              70 ps
   leaf buffers                60 ps
   clock gate                  40 ps
   margin                      30 ps
   total                       350 ps
   ==========================  =========

The APB clock ``pclk`` drives only the west strip and has its own small tree.

11. Timing Targets
==================

The targets below are those of the requirements. Port delays count from the
mean clock arrival at the registers.

.. table:: Timing targets

   ===========================  ==================================
   Item                         Target
   ===========================  ==================================
   core clock                   1.111 ns at SS, 0.63 V, 100 C
   hold                         checked at SS and FF
   uncertainty                  33 ps setup, 10 ps hold
   APB clock                    5 ns, asynchronous to ``clk``
   scan shift                   10 ns on both clocks
   ACK input delay              445 ps
   update output delay          445 ps
   APB input and output delay   2.5 ns
   derate                       5% on cells and nets, 10% on macros
   SLVT share                   at most 32% of cells
   static IR drop               at most 3% per rail
   ===========================  ==================================

Only the crossings between ``clk`` and ``pclk``, the asynchronous resets and,
in the functional mode, the scan ports carry exceptions. Each is bounded by a
maximum delay of one ``clk`` period. In the functional mode ``scan_in`` has
no effect and ``scan_out`` no defined value, so the scan ports have no
interface budget there; the ``shift`` mode gives them the tester's.

12. Scan
========

Every flip-flop of both domains is replaced by a scan flip-flop and stitched
into eight chains by location, balanced within 5% of their length. A lockup
latch is placed where a chain passes from one clock to the other. No chain
ends on the first stage of a synchronizer. In the ``shift`` mode
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 10 ns.

``scan_en`` reaches the flip-flops through leaf buffers of at most 24 pins
within 40 um under branch buffers. The clock gate copies get a tree of the
same kind once the gates are split, since every copy joins its gate's test
enable. The chains end where stitching by location leaves them, up to 250 um
from the ``scan_out`` pins on the west edge, so each such output is repeated
about every 60 um.

13. Size
========

The plan estimated about 57,000 cells and 12,000 to 17,000 flip-flops. The
first synthesis gave the figures below, which replace that estimate and the
requirements' estimate of about 49,000 cells. The count is high because the
speed-mapped arithmetic of ASAP7 uses many small cells. The flow count does
not change it, since FLOWS sizes only the macros and the bank mux.

.. table:: Size at first synthesis

   ========================  =============
   Figure                    Value
   ========================  =============
   standard cells            108,477
   cell area                 13,518.6 um2
   flip-flops                13,480
   clock gates               126
   five lanes with dividers  62% of cells
   ========================  =============
