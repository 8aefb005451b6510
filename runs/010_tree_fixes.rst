.. ============================================================================
.. 010_tree_fixes.rst         Clock tree with scan, trial through routing
.. ============================================================================

=========================================
Run 10: Clock Tree with Scan Flip-Flops
=========================================

The flow of commit 6aa80a8, 8 threads, from synthesis onwards. Its
constraints still gave the scan ports the core interface budget in mission
mode, which the sign-off's sdc check refused (no limit gives the scan ports
a budget in func), so run 11 repeats it with the committed constraints. Its
other inputs are those of run 11, and it went on through routing as a trial
ahead of run 11.

Two faults of the clock tree stage were found on its placement, each with a
short run of the stage alone:

* The tree builder dropped one of two clock gate copies that stood at one
  point (1197 sinks in, 1196 in the built tree, and four registers with no
  clock path, CTS-0179), and left the copy's clock pin open; the padding of
  early gates then stopped on it (RSZ-3014). The copies are now legalised
  before the tree, after which all 1197 sinks were built. A check that stops
  the stage on any open clock pin was added; it failed as meant on its first
  run, on the six SRAM clock pins that are hung on the tree only later, and
  was split into a check before and one after that step.
* Fed from the nearest ungated leaf buffer, up to 72 um away, the SRAM clock
  pins arrived 16 to 41 ps after the register mean (371.7 ps at the latest).
  Fed beside the clock gates from the nearest leaf that drives them (6 to
  12 um away), they arrived 15 ps before to 9 ps after it.

.. table:: Run 10 figures, SS, 5% derate

   ===========================  ==========  ==========  =======================================
   Step                         WNS (ps)    Hold (ps)   Other
   ===========================  ==========  ==========  =======================================
   After detailed placement     -1.5        --          TNS -3.8 ps, scan chains 1746 to 1747
   After the tree and repair    +0.17       +1.42       12,779 hold buffers, 1,176 gate copies
   After global route, repair   +0.24       +15.0       719 more hold buffers, 0 overflow
   ===========================  ==========  ==========  =======================================

Global routing used 18.8% of the resources (M2 35%, M3 32%), with no
overflow and 797,175 um of wire; the three trunk nets were routed on M6.

With placement parasitics, the register clock latency at SS reached 357 ps
(rising edge, 5% late derate included) against the 350 ps insertion limit,
and the SRAM clock pins lay between 314 and 338 ps, with the register mean
at 330 ps.

Detailed routing started on 8 threads. Its first iteration ended with 27,492
violations after 12 min 48 s, at a peak of 24.8 GB of memory. The run was
stopped in the second iteration, since a second router of that size beside
run 11's would not fit in the machine's 47 GB.
