.. ============================================================================
.. 006_scan_in_flow.rst       Scan replacement in the main flow, stopped
.. ============================================================================

==================================
Run 6: Scan in the Main Flow
==================================

The scan scripts were hooked into the flow (commit 4ec2a27): the flip-flop
swap after the floorplan and the chain stitching after global placement, on
the synthesis and outline of run 4, 8 threads. The swap worked:

::

   scan_replace: swapped 13971 flip-flops to SDFHx1, 0 were scan cells already
   scan_replace: 131 clock gates, 131 with SE on scan_en from synthesis, 0 reconnected

The guided global placement then reached its second timing-driven
iteration, where the resizer's virtual repair made no visible progress for
over 20 minutes at full load, against about one minute without scan:

::

   [WARNING GRT-0281] Net scan_en has a large fanout of 14103 terminals.
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: true.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    105753

The run was stopped, and the hooks were taken out of the flow again so that
continuous integration keeps within its time. The likely cause is the
unbuffered scan enable, one net of 14,103 pins, which the repair has to
buffer in every timing-driven iteration. The planned fix is a scan enable
tree built by the scan script itself, placed by location like the chains,
with the net left alone by the placer's repair. Until then the placed
figures of run 4 are without scan flip-flops, although the outline already
counts their area, and the chains have been shown only on a full-size
netlist stitched outside the main flow (1,671 to 1,672 stages a chain, shift
simulation passing).
