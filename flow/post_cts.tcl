# ============================================================================
# post_cts.tcl               Constraints on the built tree, then repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# and the timing repair of the clock tree stage runs after them.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
