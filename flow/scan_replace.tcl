# ============================================================================
# scan_replace.tcl           Scan flip-flop swap after floorplan
# ============================================================================

# The platform's Liberty has no test_cell groups, so scan_replace finds no
# scan cell. Each DFFHQN flip-flop is rebuilt here as an SDFH cell of the same
# threshold voltage, with its D, CLK and QN nets and its name kept.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL" } {
  error "scan_replace: port scan_en missing or unconnected"
}
set scan_en_net [$scan_en_port getNet]

# ----------------------------------------------------------------------------
# Flip-flop swap
# ----------------------------------------------------------------------------

# SI is tied to the cell's own QN until the chains are stitched after global
# placement. That keeps every input driven and adds no net that would pull
# cells together. SE stays open until then too: on one net of some 14,000
# pins the placer's timing-driven trial repair made no progress in 20 minutes
# (run 6). The stitching builds the scan enable tree by location.
set swapped       0
set swapped_by_master {}
set already_scan  0
set unscannable   {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    incr already_scan
    continue
  }
  if { ![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(L|R|SL)$} $master_name -> vt] } {
    continue
  }
  set twin [$db findMaster SDFHx1_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    error "scan_replace: SDFHx1_ASAP7_75t_$vt is not in the loaded libraries"
  }

  set name   [$inst getName]
  set module [$inst getModule]
  if { $module == "NULL" } {
    set new_inst [odb::dbInst_create $block $twin "${name}__scan"]
  } else {
    set new_inst [odb::dbInst_create $block $twin "${name}__scan" 0 $module]
  }
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      [$new_inst findITerm $pin] connect $net
    }
  }
  if { [[$new_inst findITerm QN] getNet] == "NULL" } {
    [$new_inst findITerm QN] connect [odb::dbNet_create $block "${name}_qn"]
  }
  [$new_inst findITerm SI] connect [[$new_inst findITerm QN] getNet]
  if { [$inst getGroup] != "NULL" } {
    [$inst getGroup] addInst $new_inst
  }

  odb::dbInst_destroy $inst
  $new_inst rename $name
  dict incr swapped_by_master $master_name
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

set gates_on_scan_en 0
set gates_rewired    {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net  [$test_pin getNet]

  # Through any buffers that floorplan repair put on scan_en
  set source $old_net
  while { $source != "NULL" && $source != $scan_en_net } {
    set driver ""
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if { $source == $scan_en_net } {
    incr gates_on_scan_en
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_en_net
  lappend gates_rewired "[$inst getName] ([expr { $old_net == "NULL" ? "open" : [$old_net getName] }])"

  # A tie cell left without loads goes with its net
  if { $old_net != "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}

# ----------------------------------------------------------------------------
# Remaining sequential cells
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } {
    continue
  }
  set master_name [$master getName]
  if { ![string match SDFH* $master_name] && ![string match ICG* $master_name] } {
    lappend unscannable "[$inst getName] $master_name"
  }
}

puts "scan_replace: swapped $swapped flip-flops to SDFHx1, $already_scan were scan cells already"
if { $swapped > 0 } {
  dict for {master_name count} $swapped_by_master {
    puts [format "scan_replace:   %-24s %6d" $master_name $count]
  }
}
puts "scan_replace: [expr { $gates_on_scan_en + [llength $gates_rewired] }] clock gates,\
  $gates_on_scan_en with SE on scan_en from synthesis, [llength $gates_rewired] reconnected"
foreach gate $gates_rewired {
  puts "scan_replace:   SE reconnected on $gate"
}

if { [llength $unscannable] > 0 } {
  foreach item [lrange $unscannable 0 19] {
    puts "scan_replace: no scan twin: $item"
  }
  error "scan_replace: [llength $unscannable] sequential cells have no scan twin"
}
if { $swapped + $already_scan == 0 } {
  error "scan_replace: the design has no flip-flop"
}
