# ============================================================================
# scan_stitch.tcl            Scan chain stitching after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count 8
set balance_limit 0.05
if { [info exists ::env(SCAN_CHAINS_FILE)] && $::env(SCAN_CHAINS_FILE) != "" } {
  set chain_file $::env(SCAN_CHAINS_FILE)
} else {
  set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Walks a clock net back through buffers, inverters and clock gates to its
# input port, and remembers every net it passes.
proc scan_clock_root { net } {
  global scan_root_of_net
  set path {}
  set root ""
  while { $root == "" } {
    if { [info exists scan_root_of_net($net)] } {
      set root $scan_root_of_net($net)
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set root [$bterm getName]
      }
    }
    if { $root != "" } {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master_name] } {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by $master_name [$driver getName]"
    }
    if { $net == "NULL" } {
      error "scan_stitch: clock input of [$driver getName] is open"
    }
  }
  foreach visited $path {
    set scan_root_of_net($visited) $root
  }
  return $root
}

# ----------------------------------------------------------------------------
# Buffered nets
# ----------------------------------------------------------------------------

# Placement repair may have buffered the SI ties, so SI is traced back through
# buffers, and buffers that lose their last load go with it.
proc scan_driver { net } {
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_detach { pin } {
  set net [$pin getNet]
  $pin disconnect
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if { ![regexp {^(BUF|HB)} [[$buffer getMaster] getName]] } {
      break
    }
    set input_net [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

set flops {}
set first_stages {}
set stray_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] } {
    lappend stray_flops [$inst getName]
    continue
  }
  if { ![string match SDFH* $master_name] } {
    continue
  }
  if { [scan_driver [[$inst findITerm SI] getNet]] != [$inst findITerm QN] } {
    error "scan_stitch: SI of [$inst getName] is not tied to its QN, the block is stitched already"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "scan_stitch: [$inst getName] has no clock"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend flops [list $inst $x $y [scan_clock_root $clock_net]]

  # Synchronizer first stages, by the register name inside cce_sync
  if { [regexp {(^|[/.])first_stage(\$|_reg|\\?\[|$)} [$inst getName]] } {
    dict set first_stages $inst 1
  }
}
if { [llength $stray_flops] > 0 } {
  error "scan_stitch: [llength $stray_flops] flip-flops without scan, first [lindex $stray_flops 0]"
}
if { [llength $flops] < $chain_count } {
  error "scan_stitch: only [llength $flops] scan flip-flops"
}
if { [dict size $first_stages] == 0 } {
  error "scan_stitch: no synchronizer first stage found"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over horizontal bands, one domain after the other, so that a
# chain changes clock at most once. The band height sqrt(3 A / N) minimizes
# the length of a path through N cells spread evenly over the area A, here
# the bounding box of the domain's flip-flops.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set domains {}
foreach flop $flops {
  dict lappend domains [lindex $flop 3] $flop
}
set domain_sizes {}
foreach domain [dict keys $domains] {
  lappend domain_sizes [list [llength [dict get $domains $domain]] $domain]
}
set domain_order {}
foreach item [lsort -integer -decreasing -index 0 $domain_sizes] {
  lappend domain_order [lindex $item 1]
}

set sequence {}
foreach domain $domain_order {
  set members [dict get $domains $domain]
  set xs [lmap flop $members { lindex $flop 1 }]
  set ys [lmap flop $members { lindex $flop 2 }]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr { (double($x_max - $x_min) + $row_height) * ($y_max - $y_min + $row_height) }]
  set band [expr { max(1, round(sqrt(3.0 * $area / [llength $members]) / $row_height)) * $row_height }]
  dict set band_of $domain $band

  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set row [expr { ($y - $y_min) / $band }]
    set along [expr { $row % 2 ? $x_max - $x : $x - $x_min }]
    lappend keyed [list [expr { wide($row) * 100000000 + $along }] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }

  # Enter the domain from the end nearer to the last cell so far
  if { [llength $sequence] > 0 } {
    lassign [lindex $sequence end] - end_x end_y
    lassign [lindex $ordered 0] - head_x head_y
    lassign [lindex $ordered end] - tail_x tail_y
    if { abs($tail_x - $end_x) + abs($tail_y - $end_y) < abs($head_x - $end_x) + abs($head_y - $end_y) } {
      set ordered [lreverse $ordered]
    }
  }
  lappend sequence {*}$ordered
}

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------

# No chain may end on a synchronizer's first stage, whose output must feed
# only the second stage. A cut moves by a few cells to avoid one.
set total [llength $sequence]
while { [dict exists $first_stages [lindex $sequence end 0]] } {
  set sequence [linsert [lrange $sequence 0 end-1] end-1 [lindex $sequence end]]
}
set cuts [list 0]
for { set k 1 } { $k < $chain_count } { incr k } {
  set cut [expr { ($k * $total + $chain_count / 2) / $chain_count }]
  foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
    if { ![dict exists $first_stages [lindex $sequence [expr { $cut + $shift - 1 }] 0]] } {
      break
    }
  }
  lappend cuts [expr { $cut + $shift }]
}
lappend cuts $total

set lengths {}
for { set k 0 } { $k < $chain_count } { incr k } {
  lappend lengths [expr { [lindex $cuts [expr { $k + 1 }]] - [lindex $cuts $k] }]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if { $longest - $shortest > $balance_limit * $shortest } {
  error "scan_stitch: chains of $shortest to $longest cells exceed the balance limit"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc scan_place_near { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

proc scan_output_net { inst } {
  set pin [$inst findITerm QN]
  if { [$pin getNet] == "NULL" } {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_qn"]
    $pin connect $net
  }
  return [$pin getNet]
}

set vt [lindex [split [[[lindex $sequence 0 0] getMaster] getName] _] end]
set latch_master  [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
set lockups {}
set removed_ties 0

set file [open $chain_file w]
puts $file "# Generated by flow/scan_stitch.tcl"
puts $file "# chain\torder\tinstance\tclock"

for { set k 0 } { $k < $chain_count } { incr k } {

  # Chain input, behind the port buffer where there is one
  set port [$block findBTerm "scan_in\[$k\]"]
  if { $port == "NULL" } {
    error "scan_stitch: port scan_in\[$k\] missing"
  }
  set feed [$port getNet]
  if { $feed == "NULL" } {
    set feed [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $feed
  }
  set loads [$feed getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    set feed [[[lindex $loads 0] getInst] findITerm Y]
    set feed [$feed getNet]
  }

  set previous ""
  set order 0
  foreach flop [lrange $sequence [lindex $cuts $k] [expr { [lindex $cuts [expr { $k + 1 }]] - 1 }]] {
    lassign $flop inst x y clock

    # Lockup latch on the launching clock where the chain changes clock
    if { $previous != "" && [lindex $previous 3] != $clock } {
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${k}_$order"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${k}_${order}_q"]
      [$latch findITerm D] connect $feed
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      scan_place_near $latch [expr { ([lindex $previous 1] + $x) / 2 }] [expr { ([lindex $previous 2] + $y) / 2 }]
      lappend lockups "$k [$latch getName] [lindex $previous 3] to $clock"
      puts $file "# lockup\t$k\t$order\t[$latch getName]\t[lindex $previous 3]"
      set feed $latch_net
    }

    set scan_in_pin [$inst findITerm SI]
    scan_detach $scan_in_pin
    $scan_in_pin connect $feed
    set feed [scan_output_net $inst]
    puts $file "$k\t$order\t[string map {\\ {}} [$inst getName]]\t$clock"
    set previous $flop
    incr order
  }

  # Chain output: the RTL ties scan_out low, behind a buffer or not
  set port [$block findBTerm "scan_out\[$k\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "scan_stitch: port scan_out\[$k\] missing or unconnected"
  }
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set tie_pin ""
  if { $driver != "" && [string match BUF* [[[$driver getInst] getMaster] getName]]
       && [llength [$port_net getITerms]] == 1 } {
    set sink [[$driver getInst] findITerm A]
    set tie_net [$sink getNet]
    foreach iterm [$tie_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set tie_pin $iterm
      }
    }
  } else {
    set sink ""
    set tie_net $port_net
    set tie_pin $driver
  }
  if { $tie_pin != "" && ![string match TIE* [[[$tie_pin getInst] getMaster] getName]] } {
    error "scan_stitch: scan_out\[$k\] is driven by [[$tie_pin getInst] getName], not by a tie"
  }
  if { $sink != "" } {
    $sink disconnect
    $sink connect $feed
  } else {
    if { $tie_pin != "" } {
      $tie_pin disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $port_net
    scan_place_near $buffer [lindex $previous 1] [lindex $previous 2]
  }
  if { $tie_pin != "" } {
    set tie [$tie_pin getInst]
    set tie_output [$tie_pin getNet]
    if { $tie_output == "NULL" || ([llength [$tie_output getITerms]] == 1 && [llength [$tie_output getBTerms]] == 0) } {
      odb::dbInst_destroy $tie
      if { $tie_output != "NULL" } {
        odb::dbNet_destroy $tie_output
      }
      incr removed_ties
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The scan flip-flops come from the swap with SE open, and the clock gates'
# SE pins hang on scan_en directly. Here every SE pin joins a leaf buffer by
# location, the leaf buffers join branch buffers by location, and the branch
# buffers hang on scan_en. Each group is split in two along its longer side
# until it has at most the given number of pins within the given half
# perimeter, and its buffer goes to the centre of its pins. The detailed
# placement legalises the buffers, and the resizer repairs what slew remains.
proc scan_split { pins limit span } {
  set xs [lmap pin $pins { [$pin getBBox] xCenter }]
  set ys [lmap pin $pins { [$pin getBBox] yCenter }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $pins] == 1 || ([llength $pins] <= $limit && $width + $height <= $span) } {
    return [list $pins]
  }
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr { $width >= $height ? $x : $y }] $pin]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [scan_split [lrange $sorted 0 [expr { $half - 1 }]] $limit $span] \
                 [scan_split [lrange $sorted $half end] $limit $span]]
}

proc scan_buffer_level { block master pins limit span prefix } {
  set inputs {}
  set index 0
  foreach group [scan_split $pins $limit $span] {
    set xs [lmap pin $group { [$pin getBBox] xCenter }]
    set ys [lmap pin $group { [$pin getBBox] yCenter }]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    scan_place_near $buffer [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
                            [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL" } {
  error "scan_stitch: port scan_en missing or unconnected"
}
set scan_en_net [$scan_en_port getNet]
set enable_pins {}
set gate_pins 0
foreach flop $flops {
  set pin [[lindex $flop 0] findITerm SE]
  if { [$pin getNet] != "NULL" } {
    error "scan_stitch: SE of [[lindex $flop 0] getName] is connected already"
  }
  lappend enable_pins $pin
}
foreach iterm [$scan_en_net getITerms] {
  if { [$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend enable_pins $iterm
    incr gate_pins
  }
}
set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_$vt]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_$vt]
if { $leaf_master == "NULL" || $branch_master == "NULL" } {
  error "scan_stitch: scan enable buffers of flavour $vt are not loaded"
}
set leaf_inputs   [scan_buffer_level $block $leaf_master $enable_pins 24 [expr { 40 * [$block getDbUnitsPerMicron] }] scan_en_leaf]
set branch_inputs [scan_buffer_level $block $branch_master $leaf_inputs 24 [expr { 150 * [$block getDbUnitsPerMicron] }] scan_en_branch]
foreach pin $branch_inputs {
  $pin connect $scan_en_net
}
set scan_en_loads 0
foreach iterm [$scan_en_net getITerms] {
  if { [$iterm isInputSignal] } {
    incr scan_en_loads
  }
}

puts "scan_stitch: [llength $flops] scan flip-flops in $chain_count chains"
foreach domain $domain_order {
  puts [format "scan_stitch:   clock %-10s %6d flip-flops, serpentine bands of %.2f um" $domain \
    [llength [dict get $domains $domain]] [expr { [dict get $band_of $domain] / double([$block getDbUnitsPerMicron]) }]]
}
for { set k 0 } { $k < $chain_count } { incr k } {
  puts [format "scan_stitch:   chain %d  %6d" $k [lindex $lengths $k]]
}
puts [format "scan_stitch: lengths %d to %d, spread %.2f%%" $shortest $longest \
  [expr { 100.0 * ($longest - $shortest) / $shortest }]]
puts "scan_stitch: [llength $lockups] lockup latches, [dict size $first_stages] synchronizer first stages\
  kept off chain ends, $removed_ties scan_out ties removed"
foreach lockup $lockups {
  puts "scan_stitch:   lockup $lockup"
}
puts "scan_stitch: scan enable tree: [llength $enable_pins] SE pins ($gate_pins on clock gates),\
  [llength $leaf_inputs] leaf buffers, [llength $branch_inputs] branch buffers, $scan_en_loads loads on scan_en"
puts "scan_stitch: chains written to $chain_file"

# ----------------------------------------------------------------------------
# A buffer at each scan input
# ----------------------------------------------------------------------------
# The flow buffers the ports before the chains exist, so each scan_in port
# would meet its chain's first flip-flop directly; the sign-off of run 11
# found 6 of them without a buffer. Each gets one beside its pin on the west
# edge, which the placement then legalises.
estimate_parasitics -placement
set scan_in_buffers 0
foreach port [get_ports {scan_in[*]}] {
  set bterm [sta::sta_to_db_port $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    error "scan_stitch: port [$bterm getName] unconnected"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -location [list [expr { [$box xCenter] / double($dbu) + 2.0 }] [expr { [$box yCenter] / double($dbu) }]] \
    -buffer_name scan_in_port_buffer -net_name scan_in_port_net
  incr scan_in_buffers
}
if { $scan_in_buffers != $chain_count } {
  error "scan_stitch: $scan_in_buffers scan inputs buffered, $chain_count chains"
}
puts "scan_stitch: $scan_in_buffers scan inputs buffered"
