.. ============================================================================
.. 009_scan_placed.rst        Scan in the flow, placed; tree stopped
.. ============================================================================

=====================================
Run 9: Scan Chains Placed
=====================================

The flow of commit ab412c2 (scan replacement after the floorplan, chains and
the scan enable tree stitched by location after global placement, scan ports
false in mission mode), 7 threads, ran to the start of the clock tree and was
ended there by a machine stop; its databases were lost with the machine.

Placement figures, from the flow's logs of that run:

::

   SS, after the repair at detailed placement:  WNS -2.2 ps, TNS -2.7 ps
   repair after detailed placement:             263 violating endpoints, 105 cells resized
   floorplan check:                             CHECK FLOORPLAN PASS
   scan chains:                                 8 chains of 1746 to 1747 flip-flops,
                                                1 lockup latch (chain 7, clk to pclk)

The placed timing met the 5% bar of the trial netlist (no worse than -56 ps)
with scan flip-flops, clock gates and the scan enable tree in. The same
commit's continuous integration failed at its early sign-off run: the scan
ports had no input or output delay in mission mode, so the command found
eight inputs and eight outputs unconstrained and the two false paths
matching no path. Every port now carries its domain's budget in both modes,
and the mission-mode false paths stand on top of those budgets (run 10).
