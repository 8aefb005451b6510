# ============================================================================
# post_detail_place.tcl      Supply pins of cells added in placement
# ============================================================================

# Buffers added by the resizer after the grid was built have unconnected
# supply pins until the global connection rules are applied again.
global_connect
