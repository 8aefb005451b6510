# ============================================================================
# tapcell.tcl                Well taps and row ends
# ============================================================================

# Taps every 25 um keep each cell well inside the 30 um tap rule. Rows stop
# 2 um short of the macros, so that no cell sits against a macro pin edge.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x 2 \
    -halo_width_y 2
