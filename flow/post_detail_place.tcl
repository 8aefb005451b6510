# ============================================================================
# post_detail_place.tcl      Setup repair and supplies after placement
# ============================================================================

# Setup repair
# The stock placement stage only repairs slew and capacitance, which left
# undersized drivers on the divider stage selects. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

# Supply pins
# Buffers added by the resizer after the grid was built have unconnected
# supply pins until the global connection rules are applied again.
global_connect
