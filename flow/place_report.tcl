# ============================================================================
# place_report.tcl           Timing and density of the global placement
# ============================================================================

# Runs after the resizer has buffered the global placement, with parasitics
# estimated from it
set report $::env(REPORTS_DIR)/3_4_place_resized_timing.rpt

# Setup over both corners is the slow corner's, hold the fast corner's
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -scenes slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -scenes slow -path_delay max -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ----------------------------------------------------------------------------
# Density map
# ----------------------------------------------------------------------------

# Cell area over row area in bins of 20 by 20 rows, north at the top. A
# macro bin prints M and a bin without rows prints a blank.
set block [ord::get_db_block]
set die   [$block getDieArea]
set site  [[lindex [$block getRows] 0] getSite]
set bin   [expr {20 * [$site getHeight]}]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set lines   [expr {int(ceil(double([$die yMax]) / $bin))}]

array set cells {}
array set rows {}
array set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
            for {set line [expr {[$box yMin] / $bin}]} {$line * $bin < [$box yMax]} {incr line} {
                set macros($column,$line) 1
            }
        }
        continue
    }
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set cells($key) [expr {[info exists cells($key)] ? $cells($key) + $area : $area}]
}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set line [expr {[$box yMin] / $bin}]
    for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
        set left  [expr {max([$box xMin], $column * $bin)}]
        set right [expr {min([$box xMax], ($column + 1) * $bin)}]
        set sites [expr {($right - $left) / [$site getWidth]}]
        set rows($column,$line) [expr {[info exists rows($column,$line)] ? $rows($column,$line) + $sites : $sites}]
    }
}

set area_per_site [expr {double([$site getWidth]) * [$site getHeight]}]
set map [open $::env(REPORTS_DIR)/3_4_place_resized_density.txt w]
puts $map "Cell density by bin of [expr {double($bin) / [$block getDbUnitsPerMicron]}] um, in tenths (9 is 90% or more)"
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    set text ""
    for {set column 0} {$column < $columns} {incr column} {
        if {[info exists macros($column,$line)]} {
            append text M
        } elseif {![info exists rows($column,$line)]} {
            append text " "
        } else {
            set used [expr {[info exists cells($column,$line)] ? $cells($column,$line) : 0.0}]
            append text [expr {min(9, int(10.0 * $used / ($rows($column,$line) * $area_per_site)))}]
        }
    }
    puts $map $text
}
close $map
