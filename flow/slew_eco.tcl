# ============================================================================
# slew_eco.tcl               Slew check and Vt swaps after the ECO
# ============================================================================
# Usage: SLEW_INPUT=... SLEW_OUTPUT=... [SDC=...]
#        openroad -exit -threads 8 flow/slew_eco.tcl
# The ECO's repair_design times its own wire estimates (EST-0027), and the
# block is routed again after it, so a few pins can end over the slew limit
# (run 15: two pins at 325 and 330 ps at SS behind an HB1xp67 that the repair
# had put on a 24 um wire). The routed block is extracted here, and each
# driver of a pin over the target is swapped to the SLVT flavour of its cell,
# which has the same footprint and pins, so no wire changes.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input       [setting SLEW_INPUT build/flow/eco.odb]
set output      [setting SLEW_OUTPUT build/flow/results/asap7/ferrara_cce/eco/6_1_fill.odb]
set sdc         [setting SDC constraints/func.sdc]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The libraries' max_transition is 320 ps. The target leaves 5% for the
# difference between this extraction and the sign-off's.
set slew_limit  [setting SLEW_LIMIT_PS 320]
set slew_target [expr {0.95 * $slew_limit}]

# ----------------------------------------------------------------------------
# Routed block at the slow and fast corners
# ----------------------------------------------------------------------------

read_db $input
set block [ord::get_db_block]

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

source [file join [file dirname [info script]] repair_sdc.tcl]
set slew_sdc [file join [file dirname $output] slew_eco.sdc]
write_repair_sdc $sdc $slew_sdc
set ::clock_tree_built 1
read_sdc $slew_sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file join [file dirname $output] slew_eco.spef]
write_spef $spef
exec sed -i {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef
sta::set_path_divider |
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Pins over the target
# ----------------------------------------------------------------------------

proc pins_over {target} {
  set over {}
  foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $target} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

set over [pins_over $slew_target]
puts [format "slew_eco: %d pins over %.0f ps" [llength $over] $slew_target]

# ----------------------------------------------------------------------------
# Drivers swapped to SLVT
# ----------------------------------------------------------------------------

# Each driver with the slowest pin of its net
set drivers {}
set worst {}
foreach entry $over {
  lassign $entry name slew
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "slew_eco: $name ([format %.1f $slew] ps) has no driving cell"
  }
  set driver_name [[$driver getInst] getName]
  if {![dict exists $worst $driver_name] || $slew > [dict get $worst $driver_name]} {
    dict set worst $driver_name $slew
    dict set drivers $driver_name [format "%s %.1f ps" $name $slew]
  }
}

set swapped 0
dict for {name reason} $drivers {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} flavoured]} {
    error "slew_eco: $name ($master) drives $reason and has no faster flavour"
  }
  set new_master [[ord::get_db] findMaster $flavoured]
  if {$new_master eq "NULL" || [$new_master getWidth] != [[$inst getMaster] getWidth]} {
    error "slew_eco: $name ($master) drives $reason and $flavoured does not fit its site"
  }
  replace_cell [sta::find_instance $name] $flavoured
  puts "slew_eco: $name $master to $flavoured, for $reason"
  incr swapped
}
puts "slew_eco: $swapped drivers swapped"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set left [pins_over $slew_target]
foreach entry $left {
  puts [format "slew_eco: still over: %s %.1f ps" {*}$entry]
}
report_worst_slack -max
report_worst_slack -min
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength $left] > 0} {
  error "slew_eco: [llength $left] pins still over $slew_target ps"
}
if {$setup < 0 || $hold < 0} {
  error "slew_eco: setup $setup ps, hold $hold ps after the swaps"
}

write_db $output
