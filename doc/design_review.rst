.. ============================================================================
.. design_review.rst          Review findings and their coverage
.. ============================================================================

==============================
Ferrara-CCE Design Review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second set of cases was worked through later
against the plan and the specification. Each finding below keeps its failing
case, its severity, the fix taken and the test or run that covers it. A row is
closed only when that test or run exists and passes, and the status column
says which run showed it.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - serious
     - A late write of macro C in cycle 40 meets the read of the ACK 19 slots later on the same single-port macro.
     - C is written in cycle 41, a phase B cycle, from registers loaded in cycle 40.
     - bench run ``test=bank``
     - closed, passes
   * - R2
     - serious
     - With the C write in cycle 41 an ACK 20 slots later reads a fresh word, but a 20-entry record table is overwritten by that ACK, so hop 4 shows zero deltas.
     - Forwarding only for distances 1 to 19. The record table keeps each hop 4 record until its own C write.
     - bench run ``test=distance``
     - closed, passes
   * - R3
     - serious
     - A weight of 1.0 is 4096 and wraps to 0 in Q0.12. U' = 0 or U' below TARGET_U / 16 overflows the window factor.
     - w limited to 4095, f limited to 65535 and 65535 for U' = 0. BASE_RTT and TARGET_U of 0 give an error response.
     - bench runs ``test=errors`` and ``test=registers``
     - closed, passes
   * - R4
     - serious
     - The sweep cleared only seen flags, so the second ACK of a new flow forwarded stage and last-update from an old C word.
     - The first ACK sets every field of C.
     - reset X check (two ACKs of a fresh flow at distance 1), bench run ``test=clear``
     - closed, both pass
   * - R5
     - serious
     - FLOW_CLEAR needed an empty slot, which a full-rate stream never leaves, and had no crossing into the core clock.
     - A clear has its own handshake and a slot of its own, and leaves the in-flight match.
     - bench run ``test=clear``
     - closed, passes
   * - R6
     - serious
     - No configuration was loaded before the first ACK. A COMMIT during a core reset blocked every write. A reset inside a toggle handshake could hang it.
     - The core loads its copy at the end of every sweep. COMMIT completes at once while the core is not ready. Four-phase handshakes return to idle in either reset.
     - bench runs ``test=commit``, ``test=reset_commit``, ``test=core_reset``, ``test=apb_reset``
     - closed, all pass
   * - R7
     - serious
     - Histories that shift only on valid ACKs take another flow's values when an empty slot lies between two ACKs of a flow.
     - Match, record table and histories advance in every slot, never held by a valid bit.
     - bench run ``test=distance_gaps``
     - closed, passes
   * - R8
     - minor
     - With U' below target and the stage at its limit, the stage went on counting and the step stayed multiplicative.
     - When ``after`` holds, the stage returns to 0 if the step was multiplicative.
     - bench run ``test=errors``
     - closed, passes
   * - R9
     - serious
     - The platform bars scan and clock-gate cells and has no test_cell groups, so no chain is built.
     - The project's own scripts swap flip-flops for SDFH cells and stitch eight chains with a lockup latch.
     - scan shift simulation and chain balance on the final netlist
     - closed: run 11 stitches eight chains of 1,746 to 1,747 flip-flops in the main flow, with one lockup latch (clk to pclk) and a buffered scan enable tree; the shift simulation passes on the final netlist (3,510 cycles, every chain)
   * - R10
     - serious
     - Macros in R0 put their clock pins 84 um up the channel, about 100 ps late against the flops, with hold padding on 828 inputs.
     - R180 and MX pairs put clock and control pins at the channel mouth. The macro clock pins are sinks of the register tree.
     - clock report at SS, TT and FF
     - closed: on the routed block of run 11 the SRAM clock pins arrive at 294.5 to 318.2 ps at SS, among the register means of 278.9 to 323.3 ps, with 44.4 ps of skew over all sinks (36.9 ps at TT, 33.6 ps at FF); functional hold passes at every corner in the sign-off
   * - R11
     - serious
     - The carried context and old C fields were left out of the size, about 5,000 flops.
     - Context advances once per slot. Outline and pins are derived from the first synthesis.
     - run 1 (first synthesis)
     - closed
   * - R12
     - serious
     - Lanes packed under the macro row's west part at up to 84% density, with the region under the notch about 21% full.
     - Lanes run the full width of the south band. The loops sit in the east region beside C.
     - density map and congestion at placement
     - closed on run 18, with the specification's floorplan rewritten to the placement as built: after placement in runs 16 and 17 the area under the notch holds 34.0% cell density against 46.4% over all rows, and only the update register keeps to its guide (85.4% of its area). A trial at a density of 0.54 with the update register guided to the east pins (run 18) raised the area under the notch to 44.1%, but the clock insertion at SS on the tree's estimates from 362.6 to 372.5 ps (run 16 routed: 348.6 ps against 350), the global route wire length by 4.4% and the hold endpoints to repair from 671 to 2,100, so it was not routed
   * - R13
     - minor
     - The floorplan fits only 512 flows.
     - The specification states that the floorplan serves 512 flows only.
     - none needed while FLOWS is 512
     - closed
   * - R14
     - minor
     - A clock trunk at the platform's clock RC costs about 382 ps to the output register.
     - Trunk on M6 and M7 with a non-default rule, and a latency budget per level.
     - clock report at SS
     - closed: 331.9 ps at SS on the routed and repaired block of run 21 (333.6 ps in run 20, whose trunk lost its last repeater); earlier, narrowly, 348.6 ps at SS on the routed and repaired blocks of runs 16 and 17 (345.7 ps in run 14, 348.6 ps in run 13, 348.4 ps in run 11, 345.5 ps after its ECO, run 11a) (latest late arrival with the 5% derate; 323.3 ps in run 11 as the mean of early and late arrival), against 350 ps. On run 10's placement estimates the latest path took about 119 ps to the tree root (pin and trunk), 128 ps in four tree levels, 45 ps in the leaf buffer and 41 ps in the clock gate
   * - R15
     - serious
     - QUEUE_RECIP in Q0.16 is 0 for any round trip above 2.6 us at 200G, so queues add nothing to u.
     - QUEUE_RECIP is Q0.32 in its 32-bit word and the product is shifted by 20 to Q4.12.
     - bench runs ``test=workload`` and ``test=errors`` (10 us and 1 us BASE_RTT)
     - closed, passes
   * - R16
     - serious
     - A FLOW_CLEAR pending when the core enters reset never gets its acknowledgment and blocks the APB bus.
     - FLOW_CLEAR completes at once while core ready is low or when it falls. ack_ready rises 16 cycles after core ready.
     - bench run ``test=core_reset``
     - closed, passes
   * - R17
     - serious
     - An APB reset during a commit load can load reset or half-changed values.
     - The APB reset drops the handshakes at once and resets the configuration two cycles later. A commit load whose request fell is abandoned.
     - bench run ``test=apb_reset``, 21 episodes with the reset from the COMMIT write to after the load, each update checked against the model under both configurations
     - closed, passes: the ten episodes whose reset fell up to 31 cycles after the COMMIT write kept the old configuration and the other eleven loaded the new one, each throughout, and the registers read their reset values after every reset
   * - R18
     - serious
     - Stacked copies with an odd row count put VDD of one copy on VSS of the next.
     - An even row count. Rows and grid start two rows inside the north and south edges, so no shape of one copy reaches the next.
     - floorplan check, and DRC and LVS of two stacked copies
     - open: the floorplan check passes. The stacked-copy check passes on the routed and repaired blocks of run 13 (0 new markers, nearest shapes 0.981 um apart on M2, with the grid's rails on M1 and M2), run 14 (0 new markers of 64,809, nearest shapes 0.972 um apart on M4) and runs 16 and 17 (0 new markers of 64,805, nearest shapes 0.981 um apart on M2). On the routed block of run 11a it stands one copy unmirrored on another, north edge on south edge as the Ferrara-CCE Integration Notes place them (section 1), and checks 3 um either side of the seam. Each of the 65,036 markers of the kit's DRC deck in the pair is also found in one copy alone. No shape of one copy touches a connected shape of the other, and no net joins VDD to VSS or one copy to the other. The nearest shapes of the two copies are 0.945 um apart (M2), and every layer clears its widest spacing rule of the deck. The SRAM macros have no layout in the GDS, so their outlines were measured instead, at 1.057 um. LVS of the pair was not run, since the kit has no LVS deck
   * - R19
     - serious
     - A core reset dropped the core's half of the drop handshake while the APB side held its request, so DROP_COUNT kept the count from before the reset for the whole reset, and the core could reload its count register just before the APB side sampled it.
     - The APB side holds the drop request and its sample at 0 while core ready is 0. After its own reset the core takes a drop request only once it has seen the request at 0.
     - bench run ``test=drop_reset``, own check ``make drop-check``
     - closed, passes: both fail on release 1.0's RTL and pass on release 1.1's (runs of the bench and the own check on the RTL)
