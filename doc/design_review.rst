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

.. table:: Findings

   ====  ========  ===========================================  =============================================  ==============================  ===========
   ID    Severity  Failing case                                 Fix                                            Covered by                      Status
   ====  ========  ===========================================  =============================================  ==============================  ===========
   R1    serious   A late write of macro C in cycle 40 meets    C is written in cycle 41, a phase B cycle,     bench run ``test=bank``         open
                   the read of the ACK 19 slots later on the    from registers loaded in cycle 40.
                   same single-port macro.
   R2    serious   With the C write in cycle 41 an ACK 20       Forwarding only for distances 1 to 19. The     bench run ``test=distance``     open
                   slots later reads a fresh word, but a        record table keeps each hop 4 record until
                   20-entry record table is overwritten by      its own C write.
                   that ACK. Hop 4 then shows zero deltas.
   R3    serious   A weight of 1.0 is 4096 and wraps to 0 in    w limited to 4095, f limited to 65535 and      bench run ``test=corners``      open
                   Q0.12. U' = 0 or U' below TARGET_U / 16      65535 for U' = 0. BASE_RTT and TARGET_U of 0
                   overflows the window factor.                 give an error response.
   R4    serious   The sweep clears only seen flags, so the     The first ACK sets every field of C.           Icarus reset run and bench      open
                   second ACK of a new flow forwards stage                                                     run ``test=clear``
                   and last-update from an old C word.
   R5    serious   FLOW_CLEAR needed an empty slot, which a     A clear has its own handshake and a slot of    bench run ``test=clear``        open
                   full-rate stream never leaves, and had no    its own, and leaves the in-flight match.
                   crossing into the core clock.
   R6    serious   No configuration was loaded before the       The core loads its copy at the end of every    bench runs ``test=commit`` and  open
                   first ACK. A COMMIT during a core reset      sweep. COMMIT completes at once while the      ``test=resets``
                   blocked every write. A reset inside a        core is not ready. Four-phase handshakes
                   toggle handshake could hang it.              return to idle in either reset.
   R7    serious   Histories that shift only on valid ACKs      Match, record table and histories advance in   bench run ``test=distance``     open
                   take another flow's values when an empty     every slot, never held by a valid bit.
                   slot lies between two ACKs of a flow.
   R8    minor     With U' below target and the stage at its    The stage returns to 0 whenever the            bench run ``test=corners``      open
                   limit, the stage went on counting and the    multiplicative step is taken.
                   step stayed multiplicative.
   R9    serious   The platform bars scan and clock-gate        The project's own scripts swap flip-flops      scan shift simulation and       open
                   cells and has no test_cell groups, so no     for SDFH cells and stitch eight chains with    chain balance
                   chain is built.                              lockup latches.
   R10   serious   Macros in R0 put their clock pins 84 um      R180 and MX pairs put clock and control pins   clock report at SS, TT and FF   open
                   up the channel, late against the flops by    at the channel mouth. The macro clock pins
                   about 100 ps, with hold padding on 828       are sinks of the register tree.
                   inputs.
   R11   serious   The carried context and old C fields were    Context advances once per slot. Outline and    first synthesis, section 13     open
                   left out of the size, about 5,000 flops.     pins are derived from the first synthesis.     of the specification
   R12   serious   Lanes packed under the macro row's west      Lanes run the full width of the south band.    density and congestion maps     open
                   part at up to 84% density, with the region   The loops sit in the east region beside C.     at placement
                   under the notch about 21% full.
   R13   minor     The floorplan fits only 512 flows.           The specification states that the floorplan    none needed while FLOWS is 512  closed
                                                                serves 512 flows only.
   R14   minor     A clock trunk at the platform's clock RC     Trunk on M6 and M7 with a non-default rule     clock report at SS              open
                   costs about 382 ps to the output register.   and a latency budget per level.
   R15   serious   QUEUE_RECIP in Q0.16 is 0 for any round      QUEUE_RECIP is Q0.32 in its 32-bit word and    bench run ``test=workload``     open
                   trip above 2.6 us at 200G, so queues add     the product is shifted by 20 to Q4.12.         with a 10 us BASE_RTT
                   nothing to u.
   R16   serious   A FLOW_CLEAR pending when the core enters    FLOW_CLEAR completes at once while core        bench run ``test=resets``       open
                   reset never gets its acknowledgment and      ready is low or when it falls. ack_ready
                   blocks the APB bus.                          rises 16 cycles after core ready.
   R17   serious   An APB reset during a commit load can load   The APB reset drops the handshakes at once     bench run ``test=resets``       open
                   reset or half-changed values.                and resets the configuration two cycles
                                                                later. A commit load whose request fell is
                                                                abandoned.
   R18   serious   Stacked copies with an odd row count put     The bounding box height is an even number of   floorplan check, and DRC and    open
                   VDD of one copy on VSS of the next.          rows. Shapes keep half a spacing from the      LVS of two stacked copies
                                                                north and south edges.
   ====  ========  ===========================================  =============================================  ==============================  ===========
