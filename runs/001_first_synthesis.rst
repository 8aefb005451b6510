.. ============================================================================
.. 001_first_synthesis.rst    First synthesis of the full design
.. ============================================================================

=============================
Run 1: First Synthesis
=============================

The full design (RTL of commit 4af2013) was synthesized by the flow of commit
91a541c at the slow corner, hierarchically, without ABC's area script, with
an empty adder map, LVT first and SLVT allowed. It gave 108,477 standard
cells and 13,518.6 um2 of cell area, with 13,480 flip-flops, 126 clock gates
and six macros.

The planned size was about 49,000 cells. The count is more than twice that,
because ASAP7's speed-mapped arithmetic uses many small cells. The five lanes
with their rate dividers hold 62% of the cells. The flip-flop count lies
inside the plan's range of 12,000 to 17,000. FLOWS stays at 512, since the
flow count changes only the macros and the bank mux, not the lanes. The
locked ceiling on synthesized cells (98,000) is exceeded by 11%. The size
check of the sign-off allows 1.5 times that.

.. table:: Cells and area by unit (run 1)

   =====================  =======  =========  ======
   Unit                   Cells    Area um2   Flops
   =====================  =======  =========  ======
   five lanes, dividers   67,410   7,893.8    3,850
   u_window               9,367    1,233.1    1,361
   u_ewma                 7,664    948.9      684
   u_slot_context         5,556    927.5      2,721
   u_issue                5,073    713.4      1,411
   u_regs                 5,647    699.1      1,000
   u_ctx_mem              3,425    435.8      772
   u_core_ctrl            2,252    357.7      971
   u_ack_in               801      131.8      383
   u_max                  932      120.7      164
   u_upd_out              341      56.1       163
   =====================  =======  =========  ======

The outline was derived from this run. With scan flip-flops counted (13,480
times the 0.0729 um2 that SDFHx1 adds), A is 14,501.3 um2 and M is 8,426.9
um2. The L core is then 42,459.6 um2 and the bounding box 49,371.6 um2, which
gives H = 157.117 um, rounded to 582 rows: 314.28 by 157.14 um, with a notch
of 110.0 by 62.9 um. The start utilization over the L is 53.99%.
