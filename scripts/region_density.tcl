# ============================================================================
# region_density.tcl         Cell density and guide share by region
# ============================================================================
# Usage: ODB=... [REPORT=...] openroad -no_init -exit scripts/region_density.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb    [setting ODB ""]
set report [setting REPORT ""]
set lines  {}

proc emit {line} {
  puts $line
  lappend ::lines $line
}

proc write_report {} {
  if {$::report ne ""} {
    set channel [open $::report w]
    puts $channel [join $::lines \n]
    close $channel
  }
}

proc fail {reasons} {
  foreach reason $reasons {
    emit "region_density: FAIL ($reason)"
  }
  write_report
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc um2 {value} {
  return [expr {double($value) / $::dbu / $::dbu}]
}

if {$odb eq ""} {
  fail [list "no database given, set ODB"]
}
if {![file exists $odb]} {
  fail [list "no database $odb"]
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set rows  [$block getRows]
if {[llength $rows] == 0} {
  fail [list "no rows in $odb"]
}

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------

# Derived as in flow/guides.tcl
set site_width   [[[lindex $rows 0] getSite] getWidth]
set row_height   [[[lindex $rows 0] getSite] getHeight]
set die_width    [$die xMax]
set die_height   [$die yMax]
set macro_west   $die_width
set macro_east   0
set macro_bottom $die_height
set macro_count  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_west   [expr {min($macro_west, [$box xMin])}]
    set macro_east   [expr {max($macro_east, [$box xMax])}]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    incr macro_count
  }
}
if {$macro_count == 0} {
  fail [list "no macros in $odb"]
}

set notch_x    [expr {$die_width - round(0.35 * $die_width / $site_width) * $site_width}]
set notch_y    [expr {$die_height - round(0.40 * $die_height / $row_height) * $row_height}]
set band_top   [expr {$macro_bottom - round(1.0 * $dbu)}]
set issue_east [expr {round(24.0 * $dbu)}]
set lane_pitch [expr {($band_top - round(10.0 * $dbu)) / 5}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Boxes are closed on the west and south edges and open on the others. The
# east region starts at the macros' east edge, not 1 um east of it as its
# guide does, because that column holds no rows. The 1 um between the band and
# the macro row, and the top 10 um of the band, belong to no guide and are
# reported on their own.
set regions [list \
  "west strip"      [list [list 0 $macro_bottom $macro_west $die_height]] \
  "macro channels"  [list [list $macro_west $band_top $macro_east $die_height]] \
  "macro foot"      [list [list 0 $band_top $macro_west $macro_bottom] \
                          [list $macro_east $band_top $die_width $macro_bottom]] \
  "beside macro C"  [list [list $macro_east $notch_y $notch_x $die_height]] \
  "east corner"     [list [list $macro_east $macro_bottom $notch_x $notch_y]] \
  "under the notch" [list [list $notch_x $macro_bottom $die_width $notch_y]] \
  "issue corner"    [list [list 0 0 $issue_east $band_top]]]
for {set lane 0} {$lane < 5} {incr lane} {
  lappend regions "lane $lane" \
    [list [list $issue_east [expr {$lane * $lane_pitch}] $die_width [expr {($lane + 1) * $lane_pitch}]]]
}
lappend regions "band top" [list [list $issue_east [expr {5 * $lane_pitch}] $die_width $band_top]]

set east_regions {"beside macro C" "east corner" "under the notch"}
set own_regions [dict create \
  west   {"west strip"} \
  issue  {"issue corner"} \
  east   $east_regions \
  update $east_regions]
for {set lane 0} {$lane < 5} {incr lane} {
  dict set own_regions "lane $lane" [list "lane $lane"]
}
set rest_kinds {"slot context" "context memory" "clock tree" scan buffers other}

proc group_of {name} {
  switch -regexp -matchvar match -- $name {
    {^(u_regs|u_core_ctrl)/}               {return west}
    {^(u_ack_in|u_issue)/}                 {return issue}
    {^(u_max|u_ewma|u_window)/}            {return east}
    {^u_upd_out/}                          {return update}
    {^g_lane\\?\[(\d)\\?\]\.u_hop_lane/}   {return "lane [lindex $match 1]"}
    {^u_slot_context/}                     {return "slot context"}
    {^u_ctx_mem/}                          {return "context memory"}
    {^(clk|delaybuf)|_icg_split_\d+$}      {return "clock tree"}
    {^(scan_|test_enable_)}                {return scan}
    {^(hold|input|output|wire|load_slew|clone|rebuffer|split)\d} {return buffers}
  }
  return other
}

# ----------------------------------------------------------------------------
# Row area
# ----------------------------------------------------------------------------

# A row must be covered once over. The total alone, held to 0.1%, would let a
# stray row of a few sites in the notch pass.
set row_total  0
set row_origin $die_height
set row_spans  [dict create]
set row_area   [dict create]
set stray_rows {}
foreach {region boxes} $regions {
  dict set row_area $region 0
}
foreach row $rows {
  set row_box [$row getBBox]
  set area    [expr {[$row_box dx] * [$row_box dy]}]
  incr row_total $area
  set row_origin [expr {min($row_origin, [$row_box yMin])}]
  dict lappend row_spans [$row_box yMin] [list [$row_box xMin] [$row_box xMax]]

  set covered 0
  foreach {region boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      set width  [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
      if {$width > 0 && $height > 0} {
        dict incr row_area $region [expr {$width * $height}]
        incr covered [expr {$width * $height}]
      }
    }
  }
  if {$covered != $area} {
    lappend stray_rows [format "%s at %.3f %.3f um covered %.3f of %.3f um2" [$row getName] \
      [um [$row_box xMin]] [um [$row_box yMin]] [um2 $covered] [um2 $area]]
  }
}

# ----------------------------------------------------------------------------
# Cells by region
# ----------------------------------------------------------------------------

# Tap, filler and decap cells are physical only and are counted nowhere
set cell_area  [dict create]
set cell_count [dict create]
set group_area [dict create]
set off_rows   {}
set outside    {}
set overlaps   {}
set unplaced   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend unplaced $name
    continue
  }
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[$master getWidth] * [$master getHeight]}]

  set homes {}
  foreach {region boxes} $regions {
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        lappend homes $region
        break
      }
    }
  }
  if {[llength $homes] == 0} {
    lappend outside [format "%s at %.3f %.3f um" $name [um $x] [um $y]]
    continue
  }
  if {[llength $homes] > 1} {
    lappend overlaps "$name in [join $homes {, }]"
  }
  set home [lindex $homes 0]

  set row_y [expr {$row_origin + ($y - $row_origin) / $row_height * $row_height}]
  set on_row 0
  if {[dict exists $row_spans $row_y]} {
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set on_row 1
        break
      }
    }
  }
  if {!$on_row} {
    lappend off_rows [format "%s at %.3f %.3f um" $name [um $x] [um $y]]
  }

  dict incr cell_area $home $area
  dict incr cell_count $home
  dict incr group_area [list [group_of $name] $home] $area
}

# ----------------------------------------------------------------------------
# Region table
# ----------------------------------------------------------------------------

emit "Region density of $odb"
emit [format "Landmarks (um): macros x %.3f to %.3f from y %.3f, band top %.3f, notch from x %.3f y %.3f, issue east %.3f, lane pitch %.3f" \
  [um $macro_west] [um $macro_east] [um $macro_bottom] [um $band_top] \
  [um $notch_x] [um $notch_y] [um $issue_east] [um $lane_pitch]]
emit ""
emit [format "%-16s %10s %10s %8s %8s" region "row um2" "cell um2" density cells]
set row_sum   0
set cell_sum  0
set count_sum 0
foreach {region boxes} $regions {
  set rows_here  [dict get $row_area $region]
  set cells_here [expr {[dict exists $cell_area $region] ? [dict get $cell_area $region] : 0}]
  set count_here [expr {[dict exists $cell_count $region] ? [dict get $cell_count $region] : 0}]
  set density    [expr {$rows_here > 0 ? [format "%7.1f%%" [expr {100.0 * $cells_here / $rows_here}]] : "-"}]
  emit [format "%-16s %10.1f %10.1f %8s %8d" $region [um2 $rows_here] [um2 $cells_here] $density $count_here]
  incr row_sum $rows_here
  incr cell_sum $cells_here
  incr count_sum $count_here
}
set density [expr {$row_sum > 0 ? [format "%7.1f%%" [expr {100.0 * $cell_sum / $row_sum}]] : "-"}]
emit [format "%-16s %10.1f %10.1f %8s %8d" "all regions" [um2 $row_sum] [um2 $cell_sum] $density $count_sum]
emit [format "%-16s %10.1f" "all rows" [um2 $row_total]]

# ----------------------------------------------------------------------------
# Guide table
# ----------------------------------------------------------------------------

set failures {}
emit ""
emit [format "%-8s %10s %12s %9s   %s" group "cell um2" "in own um2" "in own" "largest share outside"]
dict for {group homes} $own_regions {
  set total   0
  set inside  0
  set largest ""
  set largest_area 0
  foreach {region boxes} $regions {
    set key [list $group $region]
    set area [expr {[dict exists $group_area $key] ? [dict get $group_area $key] : 0}]
    incr total $area
    if {$region in $homes} {
      incr inside $area
    } elseif {$area > $largest_area} {
      set largest $region
      set largest_area $area
    }
  }
  if {$total == 0} {
    lappend failures "no cells of group $group"
    emit [format "%-8s %10.1f" $group 0.0]
    continue
  }
  set outside_note [expr {$largest eq "" ? "-" : [format "%s %.1f%%" $largest [expr {100.0 * $largest_area / $total}]]}]
  emit [format "%-8s %10.1f %12.1f %8.1f%%   %s" $group [um2 $total] [um2 $inside] \
    [expr {100.0 * $inside / $total}] $outside_note]
}

# ----------------------------------------------------------------------------
# Unguided cells
# ----------------------------------------------------------------------------

emit ""
set header [format "%-16s" "unguided um2"]
foreach kind $rest_kinds {
  append header [format " %14s" $kind]
}
emit [append header [format " %10s" total]]
foreach {region boxes} $regions {
  set line [format "%-16s" $region]
  set total 0
  foreach kind $rest_kinds {
    set key [list $kind $region]
    set area [expr {[dict exists $group_area $key] ? [dict get $group_area $key] : 0}]
    append line [format " %14.1f" [um2 $area]]
    incr total $area
  }
  emit [append line [format " %10.1f" [um2 $total]]]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

emit ""
if {[llength $off_rows] > 0} {
  emit "Cells off the rows: [llength $off_rows], e.g. [lindex $off_rows 0]"
}

if {abs($row_sum - $row_total) > 0.001 * $row_total} {
  lappend failures [format "regions hold %.1f um2 of rows, the block %.1f um2" \
    [um2 $row_sum] [um2 $row_total]]
}
if {[llength $stray_rows] > 0} {
  lappend failures "[llength $stray_rows] rows not covered once by the regions, e.g. [lindex $stray_rows 0]"
}
if {[llength $outside] > 0} {
  lappend failures "[llength $outside] cells outside every region, e.g. [lindex $outside 0]"
}
if {[llength $overlaps] > 0} {
  lappend failures "[llength $overlaps] cells in more than one region, e.g. [lindex $overlaps 0]"
}
if {[llength $unplaced] > 0} {
  lappend failures "[llength $unplaced] cells not placed, e.g. [lindex $unplaced 0]"
}
if {$count_sum == 0} {
  lappend failures "no standard cells in $odb"
}
if {[llength $failures] > 0} {
  fail $failures
}

emit [format "region_density: PASS (%d regions tile %.1f um2 of rows, %d cells)" \
  [expr {[llength $regions] / 2}] [um2 $row_total] $count_sum]
write_report
