.. ============================================================================
.. 005_cts_trial.rst          Clock tree trial on the run 2 placement
.. ============================================================================

==================================
Run 5: Clock Tree Trial
==================================

The clock tree stage (flow/cts.tcl of commit 4ec2a27) was run on a copy of
the run 2 placement (12,462 clk sinks, 1,000 pclk sinks, 126 clock gates and
six macros), 7 threads, to try the tree structure before the placement was
final. The clock gates were split by location into 1,245 ICGx2 copies of at
most 20 registers within 30 um, the six SRAM clock pins were hung on the
register tree after it was built, and a trunk of three BUFx16f ran from the
west pin to the centre of the sinks at x = 154 um. Clock figures are from
scripts/clock_report.tcl on placement parasitics with the clock wires at
M5 and M6 RC.

.. table:: Insertion delay and skew (run 5), ps

   ======  ==============  =========  ===============  ==========  ======
   Corner  clk insertion   clk skew   pclk insertion   pclk skew   Result
   ======  ==============  =========  ===============  ==========  ======
   SS      435.8           70.6       242.2            19.8        fail
   TT      327.1           51.2       179.2            15.5        pass
   FF      266.0           40.1       143.1            12.9        pass
   ======  ==============  =========  ===============  ==========  ======

The SRAM clock pins arrived 11 to 20 ps after the register mean. Balancing
the register branch against the gated branches took the skew at SS from
106.8 to 70.6 ps. Insertion at SS misses the 350 ps limit by 86 ps: a typical
register sees about eleven stages of about 30 ps at 0.63 V (trunk 111 ps,
the tree root, four levels, a leaf buffer and the clock gate). Without the
gate split it was about 470 ps. Not yet tried: SLVT clock buffers, and a
trunk that feeds the tree at several taps instead of one root.

After the tree and the repair at both corners, setup at SS was -81.3 ps
(TNS -9.72 ns) on the lane products and divider stages, the paths that
runs 3 and 4 then fixed in the RTL. Hold repair added 10,899 buffers (3.5%
of the area), mostly on the SRAM inputs. The stage took 44 minutes. This run
used an obsolete placement, so its timing is not carried into the README.
