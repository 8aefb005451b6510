# ============================================================================
# scan_hold.tcl              Delay padding on scan port hold paths
# ============================================================================
# repair_timing -hold leaves the scan port paths short (RSZ-0064): in run 13,
# six chains' first stages stayed 56 to 103 ps short after the tree, where
# each scan_in port needs about 100 ps more than the other clock's budget.
# pad_scan_hold puts buffers in front of each first stage, and of each
# scan_out port, whose hold slack at any corner is under the margin, one for
# each 12 ps missing (a BUFx2 at FF), until none is short or the rounds run
# out. The chain ends drive functional logic too, so the output buffers take
# the port alone.

proc pad_scan_hold {margin update_parasitics {rounds 6}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0

  for {set round 0} {$round < $rounds} {incr round} {
    set loads {}
    foreach from_to {{-from scan_in} {-to scan_out}} {
      lassign $from_to side stem
      foreach path [find_timing_paths -path_delay min $side [get_ports "${stem}\[*\]"] \
                      -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set missing [expr {$margin - [get_property $path slack]}]
        dict set loads [get_property $path endpoint] [expr {min(8, max(1, int(ceil($missing / 12.0))))}]
      }
    }
    if {[dict size $loads] == 0} {
      break
    }

    dict for {load count} $loads {
      set name [get_full_name $load]
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        set bterm [sta::sta_to_db_port $port]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {[$box xCenter] / double($dbu) + 3.0}]
        set y [expr {[$box yCenter] / double($dbu)}]
      } else {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
      }
      for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $load -location [list $x $y] \
          -buffer_name scan_hold_pad -net_name scan_hold_net
        incr padded
      }
    }
    eval $update_parasitics
  }

  set left 0
  foreach from_to {{-from scan_in} {-to scan_out}} {
    lassign $from_to side stem
    incr left [llength [find_timing_paths -path_delay min $side [get_ports "${stem}\[*\]"] \
      -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]]
  }
  puts "scan_hold: $padded buffers in $round rounds, $left scan port paths still under $margin ps"
  return $left
}
