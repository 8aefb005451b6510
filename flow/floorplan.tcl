# ============================================================================
# floorplan.tcl              Notch keep-out and signal pins
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [$die xMax]
set die_height [$die yMax]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# 35% of the width by 40% of the height at the northeast corner, on whole
# sites and rows
set notch_width  [expr {round(0.35 * $die_width / $site_width) * $site_width}]
set notch_height [expr {round(0.40 * $die_height / $row_height) * $row_height}]
set notch_x      [expr {$die_width - $notch_width}]
set notch_y      [expr {$die_height - $notch_height}]

puts [format "Notch: x %.3f to %.3f um, y %.3f to %.3f um" \
    [expr {double($notch_x) / $dbu}] [expr {double($die_width) / $dbu}] \
    [expr {double($notch_y) / $dbu}] [expr {double($die_height) / $dbu}]]

# Shorten every row that reaches into the notch
# The row right under the notch is shortened too, because its upper rail lies
# on the notch edge and is cut with the notch, which would leave its cells
# without VDD.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $notch_y || [$box xMax] <= $notch_x} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set x      [$box xMin]
    set y      [$box yMin]
    set sites  [expr {($notch_x - $x) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
    }
}

# No cell, wire, via or grid shape may enter the notch
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
        odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each line of the pin table places the bits first to last, every step-th
# bit, from an offset above the south edge at a fixed pitch.
set pin_length 0.256
set table [open $::env(PIN_TABLE) r]
while {[gets $table line] >= 0} {
    if {[regexp {^\s*(#|port,|$)} $line]} {
        continue
    }
    lassign [split $line ,] port first last step edge layer offset pitch

    set layer_width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set x [expr {$edge eq "west" ? 0.0 : double($die_width) / $dbu}]

    for {set bit $first} {$bit <= $last} {incr bit $step} {
        set name [expr {$first < 0 ? $port : "$port\[$bit\]"}]
        set y [expr {$offset + ($bit - $first) / $step * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list $pin_length $layer_width] -force_to_die_boundary
    }
}
close $table
