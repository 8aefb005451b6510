.. ============================================================================
.. 008_scan_port_constraints.rst  Scan in the flow, stopped at placement
.. ============================================================================

=====================================
Run 8: Scan Ports in Mission Mode
=====================================

The first flow run with the scan enable tree (commit ab412c2 without its
constraint change), 8 threads, was stopped after placement. The placer no
longer stalled on the scan enable (the tree of run 6's fix took 9 s), but
the mission-mode constraints timed `scan_in` and `scan_out` against both
clocks, and the scan ports showed about -1.7 ns. In mission mode the scan
ports carry no data, so they became false paths there, with the reason in
the constraints; the shift mode times them.

Without the scan ports, the worst path at the start of detailed placement
(3_4) was -152 ps: a multiplier bit of the queue term in lane 3, driven by an
INVx1 with a fanout of 7. The repair after detailed placement in run 9
closed it.
