# ============================================================================
# guides.tcl                 Region guides for the first placement
# ============================================================================

# The placer knows fences but no guides, and the stock step starts its
# placement from the centre of the core. So this hook moves each unit's cells
# into their region and runs the global placement from there, without an
# initial placement. Any cell may leave its region.

remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------

set die_width  [$die xMax]
set die_height [$die yMax]
set macro_west $die_width
set macro_east 0
set macro_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_west   [expr {min($macro_west, [$box xMin])}]
        set macro_east   [expr {max($macro_east, [$box xMax])}]
        set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set notch_x    [expr {$die_width - round(0.35 * $die_width / $site_width) * $site_width}]
set notch_y    [expr {$die_height - round(0.40 * $die_height / $row_height) * $row_height}]

set gap        [expr {round(1.0 * $dbu)}]
set band_top   [expr {$macro_bottom - $gap}]
set issue_east [expr {round(24.0 * $dbu)}]
set lane_top   [expr {$band_top - round(10.0 * $dbu)}]
set lane_pitch [expr {$lane_top / 5}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# West strip: register file, core copy of the configuration, synchronizers
# South band: ACK register and issue at the west end, the five lanes stacked
# East region: maximum, EWMA, window and the update register, under the notch
# and beside macro C. The rest of the core, the top of the band and the macro
# channels, is left to the slot context and the bank mux, which have no guide.
set east_x     [expr {$macro_east + $gap}]
set guides [list \
    west  [list [list 0 $macro_bottom $macro_west $die_height]] {u_regs/* u_core_ctrl/*} \
    issue [list [list 0 0 $issue_east $band_top]] {u_ack_in/* u_issue/*} \
    east  [list [list $east_x $macro_bottom $die_width $notch_y] \
                [list $east_x $notch_y $notch_x $die_height]] \
          {u_max/* u_ewma/* u_window/* u_upd_out/*}]
for {set lane 0} {$lane < 5} {incr lane} {
    lappend guides lane$lane \
        [list [list $issue_east [expr {$lane * $lane_pitch}] $die_width [expr {($lane + 1) * $lane_pitch}]]] \
        [list [format {g_lane\\\[%d\\\].u_hop_lane/*} $lane]]
}

# ----------------------------------------------------------------------------
# Guided start
# ----------------------------------------------------------------------------

# A first placement without guides gives each unit its own arrangement. Each
# guided unit is then scaled into its region, from the 5th to the 95th
# percentile of its cells in x and in y, so that it keeps that arrangement.
global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

proc spread {values} {
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    set low    [lindex $sorted [expr {int(0.05 * $count)}]]
    set high   [lindex $sorted [expr {int(0.95 * $count)}]]
    return [list $low [expr {max($high - $low, 1.0)}]]
}

foreach {name boxes patterns} $guides {
    set members {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }

    # The bounding box of the region's boxes; the placement clears the notch
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

    lassign [spread [lmap inst $members {lindex [$inst getLocation] 0}]] x_low x_span
    lassign [spread [lmap inst $members {lindex [$inst getLocation] 1}]] y_low y_span
    foreach inst $members {
        lassign [$inst getLocation] x y
        set u [expr {min(1.0, max(0.0, ($x - $x_low) / $x_span))}]
        set v [expr {min(1.0, max(0.0, ($y - $y_low) / $y_span))}]
        $inst setLocation [expr {round($x0 + $u * ($x1 - $x0))}] [expr {round($y0 + $v * ($y1 - $y0))}]
    }
    puts [format "Guide %-6s %6d cells in %s um" $name [llength $members] \
        [lmap box $boxes {lmap value $box {format %.2f [expr {double($value) / $dbu}]}}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placement starts from the guided positions, with a density penalty
# that holds the units in their regions from the first iteration. Timing
# weights the nets, but the buffers of its trial repairs are not kept: the
# resizer buffers the final placement instead.
global_placement -skip_initial_place -timing_driven -routability_driven \
    -keep_resize_below_overflow 0 -init_density_penalty 0.01 \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
