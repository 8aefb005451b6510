# ============================================================================
# eco.tcl                    Timing ECO on the routed database
# ============================================================================
# Usage: ECO_INPUT=... ECO_RESULTS=... [SDC=...]
#        openroad -exit -threads 8 flow/eco.tcl
# The routed block is extracted here, repaired against the functional and the
# scan shift constraints, and routed again where it changed. The database is
# written as 6_1_fill.odb of the ECO's own flow variant, which the flow then
# finishes (final report, GDS).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input       [setting ECO_INPUT build/flow/results/asap7/ferrara_cce/base/6_final.odb]
set results     [setting ECO_RESULTS build/flow/results/asap7/ferrara_cce/eco]
set sdc         [setting SDC constraints/func.sdc]
# A setup margin, because every signal net is routed again after the repair
# and the final extraction reads lower than this session's (run 20: +5.7 ps
# here, -0.8 ps in the final report; run 11: -0.78 ps at the sign-off)
set setup_margin [setting SETUP_SLACK_MARGIN 15]
set hold_margin  [setting HOLD_SLACK_MARGIN 15]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $results

# ----------------------------------------------------------------------------
# Routed block at the slow and fast corners
# ----------------------------------------------------------------------------

read_db $input
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                  SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_[format $stem $flavour $kit_corner]
    }
  }
  read_liberty -corner $corner $library_dir/fakeram_256x128.lib
}

# Constraints for the repair
# The repair copy of the functional constraints (flow/repair_sdc.tcl), as in
# the flow from synthesis on: scan controls free, and the shift mode's hold
# checks on the scan ports and lockup latches, since one repair serves both
# modes.
source [file join [file dirname [info script]] repair_sdc.tcl]
set eco_sdc [write_repair_sdc $sdc $results/eco.sdc]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]

# Parasitics extracted from the routed block
# The kit has one set of extraction rules, so both corners read one file.
proc read_extracted {results name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $results/$name.spef
  write_spef $spef
  # A flat block's names hold slashes, so | is the divider
  exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
  sta::set_path_divider |
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
}
read_extracted $results eco_before

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement and connections before the repair, to find what it touched
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set connections([$net getName]) [lsort $pins]
}

remove_fillers
global_route -start_incremental

# A buffer at each scan input
# The scan inputs were joined to their chains' first flip-flops after the
# flow buffered the ports, and the sign-off found 6 of them meeting logic
# with no buffer between.
set port_buffers 0
foreach port [get_ports {scan_in[*]}] {
  set net [[sta::sta_to_db_port $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set box [[lindex [[sta::sta_to_db_port $port] getBPins] 0] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu) + 2.0}] [expr {[$box yCenter] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name scan_in_buffer -net_name scan_in_buffered
  incr port_buffers
}
puts "eco: $port_buffers scan inputs buffered"

# Repeaters on the scan outputs
# The chains end where stitching by location leaves them, up to 237 um from
# the scan_out pins on the west edge (run 13), and the buffer at each chain
# end drove the whole wire: 268 ps of slew at scan_out[4], where the timing
# model, which sees the wire as a lumped load, read 11 ps less than the block
# at FF. A scan output whose driver is more than 40 um from its pin gets a
# BUFx4f about every 60 um toward the pin, the last beside the pin.
set repeater_spacing 60.0
set scan_repeaters 0
foreach port [get_ports {scan_out[*]}] {
  set bterm  [sta::sta_to_db_port $port]
  set net    [$bterm getNet]
  set driver [[$net getFirstOutput] getBBox]
  set pin    [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr {[$driver xCenter] / double($dbu)}]
  set y0 [expr {[$driver yCenter] / double($dbu)}]
  set x1 [expr {[$pin xCenter] / double($dbu)}]
  set y1 [expr {[$pin yCenter] / double($dbu)}]
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance <= 40.0} {
    continue
  }
  set x1 [expr {$x1 + ($x0 > $x1 ? 2.0 : -2.0)}]
  set count [expr {int(ceil($distance / $repeater_spacing))}]
  set net_name [$net getName]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
      -net $net_name -location $location -buffer_name scan_out_repeater -net_name scan_out_repeated]]
    set net_name [[[$repeater findITerm Y] getNet] getName]
    incr scan_repeaters
  }
  puts [format "eco: %s, %.1f um from its driver, %d repeaters" [get_full_name $port] $distance $count]
}
puts "eco: $scan_repeaters repeaters on the scan outputs"

# Clock gates with a slow output edge
# The clock pin slew limit is 60 ps at the typical corner, and release 1.1
# seeks 55 ps. The worst register clock pins sit behind the clock gate copies
# with the most registers. On the routed block of run 20 a pin's slew at TT
# was 0.72 times its slew at SS (53.0 ps for 74.0 ps, SPEF of the final
# block), so 55 ps at TT is about 77 ps at SS. A copy whose output slew at SS
# exceeds 72 ps is made an ICGx3, which left at most 51.9 ps at TT there
# (80 ps, the threshold of runs 11 to 20, left 59.24 ps).
set slew_limit_ss [setting GATE_SLEW_LIMIT_SS_PS 72]
set gate_upsized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx2_ASAP7_75t_SL"} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      # The property is in the libraries' unit, ps
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $slew_limit_ss} {
    replace_cell [sta::find_instance [$inst getName]] ICGx3_ASAP7_75t_SL
    incr gate_upsized
  }
}
puts "eco: $gate_upsized clock gates made ICGx3 (output slew over $slew_limit_ss ps at SS)"

# Slew and capacitance, then timing. Sizing, threshold swaps and buffering
# only: with the routed database's guides loaded, buffer removal and pin
# swaps crash this OpenROAD build. repair_design estimates its own wires here
# (EST-0027), which read lower than the extraction: in run 11a it found 15
# slew misses where the sign-off of run 11 had found 42, up to 17% over the
# limit, and 36 remained. It repairs against limits 20% below the Liberty
# ones.
#
# The cells that the flow bars (DONT_USE in the Makefile) are barred here as
# well for slew and setup repair: without them, repair_design of run 15
# buffered a 100 um wire with an HB1xp67 delay cell, whose output reached
# 325 ps at SS against the 320 ps limit, and the sign-off failed on it.
# Hold repair may use the HB delay cells (HB1xp67 to HB4xp67) besides, as in
# the ECOs of runs 14 and 15, whose hold buffers were all HB4xp67.
set barred_cells {}
foreach pattern [setting ECO_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}] {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend barred_cells $cell
  }
}
set_dont_use $barred_cells
set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
puts "eco: [llength $barred_cells] library cells barred, [llength $delay_cells] delay cells freed for hold repair"
if {[llength $barred_cells] == 0 || [llength $delay_cells] == 0} {
  error "eco: the barred or the delay cell list is empty"
}

set design_margin [setting ECO_DESIGN_MARGIN 20]
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -sequence "sizeup,vt_swap,buffer" -skip_pin_swap -skip_buffer_removal -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -verbose

# Scan port hold paths that the repair left short
source [file join [file dirname [info script]] scan_hold.tcl]
pad_scan_hold $hold_margin {}

# Only new and resized cells move in legalisation
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [$inst getMaster] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set state [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
    if {![info exists before([$inst getName])] || $before([$inst getName]) ne $state} {
      set moved 1
    }
  }
  if {$moved || ![info exists connections($name)] || $connections($name) ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets changed"

global_route -end_incremental

# Every signal net routed again
# With only the changed nets' wires taken off, the router of this OpenROAD
# build stopped in its first iteration on a net whose kept wire no longer
# connected (checkConnectivity break on apb_pwdata[7], then a segmentation
# fault; run 11a). Every signal wire is therefore routed again from the
# global routes, as in the routing stage, which converged on this block.
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted signal nets to route again"

# ----------------------------------------------------------------------------
# Route, fill, supplies
# ----------------------------------------------------------------------------

set route_args [list -output_drc $results/eco_route_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  # A pin without an access point (DRT-1231) can stop the router on a net
  # that was not touched. Every signal wire is then routed again from the
  # kept guides.
  puts "eco: detailed route stopped ($message), routing every signal net again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

puts "eco: after repair, before extraction"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db  $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/6_final.sdc
