# ============================================================================
# macros.tcl                 SRAM row along the north edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by kind and bank
# ----------------------------------------------------------------------------

set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_sram_([abc])} [$inst getName] -> bank kind]} {
        utl::error FLW 801 "Macro [$inst getName] is of no known kind and bank."
    }
    dict set macros $kind$bank $inst
}
if {[dict size $macros] != 6} {
    utl::error FLW 802 "Found [dict size $macros] macros where the floorplan has six."
}

# ----------------------------------------------------------------------------
# Row
# ----------------------------------------------------------------------------

# Pairs A, B and C run west to east after the west strip. In each pair the
# bank 0 macro is R180 and the bank 1 macro MX, so their pins face each other
# across the channel with clock, enable and address at the south mouth.
# The pairs stand back to back closer than two row halos, so that no short
# rows without a strap are left between them.
set strip_width   24.300
set channel_width 12.096
set pair_gap       2.160

set master_width  [expr {double([[[dict get $macros a0] getMaster] getWidth]) / $dbu}]
set master_height [expr {double([[[dict get $macros a0] getMaster] getHeight]) / $dbu}]
set row_top       [expr {double([$core yMax]) / $dbu}]
set row_bottom    [expr {$row_top - $master_height}]

set x [expr {double([$core xMin]) / $dbu + $strip_width}]
foreach kind {a b c} {
    set west [dict get $macros ${kind}0]
    set east [dict get $macros ${kind}1]

    place_macro -macro_name [$west getName] -location [list $x $row_bottom] -orientation R180
    set east_x [expr {$x + $master_width + $channel_width}]
    place_macro -macro_name [$east getName] -location [list $east_x $row_bottom] -orientation MX

    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM

    set x [expr {$east_x + $master_width + $pair_gap}]
}

foreach inst [dict values $macros] {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-5s x %8.3f y %8.3f top %8.3f" [$inst getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
