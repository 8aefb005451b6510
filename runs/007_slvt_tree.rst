.. ============================================================================
.. 007_slvt_tree.rst          SLVT clock tree and global route on run 4
.. ============================================================================

==================================
Run 7: SLVT Clock Tree and Route
==================================

The clock tree stage with SLVT clock cells (flow/cts.tcl of commit ab412c2:
a trunk of three BUFx16f about 100 um apart, the tree from BUFx8 and BUFx12,
clock gate copies as ICGx2, macro clustering by 8 within 25 um) ran on the
run 4 placement, which has no scan flip-flops, 8 threads. The run went on
through global routing; detailed routing was cut off by a machine stop and
gave no figure.

.. table:: Insertion delay and skew (run 7, placement parasitics), ps

   ======  ==============  =========  ===============  ==========  ======
   Corner  clk insertion   clk skew   pclk insertion   pclk skew   Result
   ======  ==============  =========  ===============  ==========  ======
   SS      350.1           42.3       196.5            11.8        fail
   TT      270.4           32.8       --               --          pass
   FF      227.3           29.2       --               --          pass
   ======  ==============  =========  ===============  ==========  ======

SLVT took the insertion at SS from 435.8 ps (run 5, LVT) to 350.1 ps, still
0.1 ps over the 350 ps limit on placement parasitics. The worst register's
clock path was about 13 ps at the pin, 82 ps of trunk, 22 ps at the tree
root, three BUFx12 levels of about 30 ps each, a BUFx16f, a BUFx8 leaf of
41 ps and the clock gate copy of 43 ps. The 131 clock gates became 1,114
copies. The six SRAM clock pins arrived 2 to 20 ps after the register mean
(review row R10).

.. table:: Timing and route (run 7)

   ==================  ==========  ==========  ==================================
   Step                WNS (ps)    Hold (ps)   Other
   ==================  ==========  ==========  ==================================
   After the tree      -1.32       +13.27      9,931 hold buffers
   After global route  +0.153      +15         261 more hold buffers
   ==================  ==========  ==========  ==================================

Global routing had no overflow, 16.3% of the resources used and 692,516 um
of wire; the trunk nets were routed on M6. Pin access took 12 minutes.

A trial of the same stage with two trunk buffers 150 um apart and macro
clustering by 12 within 35 um gave 355.4 ps and 61.2 ps at SS, worse on
both, and was not kept.
