# ============================================================================
# check_views.tcl            Liberty model against the routed block
# ============================================================================
# Usage: CORNER=SS|TT|FF [MODE=func|shift] [VIEWS=build/views] [ODB=...]
#        [TOLERANCE_PS=10] openroad -no_init -exit scripts/check_views.tcl
# The routed block, and the model in a harness of its own, are timed with the
# same port constraints: zero input and output delays on each arc's clock, no
# uncertainty, no input driver and the same output load. The harness reads the
# late model, and the early model as its minimum library. Every port's worst
# setup and hold slack and each clock's insertion delay must agree.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A flat block's SPEF names | as its divider, since its names hold slashes
proc spef_divider {file} {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $channel
      return $divider
    }
  }
  close $channel
  fail "no DIVIDER in $file"
}

proc fail {reason} {
  puts "check_views $::corner $::mode: FAIL ($reason)"
  exit 1
}

set corner    [setting CORNER TT]
set mode      [setting MODE func]
set suffix    [expr {$mode eq "func" ? "" : "_$mode"}]
set views     [setting VIEWS build/views]
set results   [setting RESULTS build/flow/results/asap7/ferrara_cce/base]
set odb       [setting ODB $results/6_final.odb]
set design    [setting DESIGN ferrara_cce]
set spef      [setting SPEF $views/${design}_$corner.spef]
set model     [setting MODEL $views/${design}_${corner}${suffix}.lib]
set early_model [setting MODEL_EARLY $views/${design}_${corner}${suffix}_early.lib]
set model_sdc [setting MODEL_SDC $views/${design}_${corner}${suffix}_model.sdc]
set tolerance [setting TOLERANCE_PS 10]
set load      [setting LOAD_FF 5]
set part      [setting CHECK_VIEWS_PART block]
set work      $views/check_${corner}${suffix}
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [list $odb $spef $model $early_model $model_sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir $work

# ----------------------------------------------------------------------------
# Arcs of the models
# ----------------------------------------------------------------------------

# {pin {clock ...}}, the clock tree path values of each clock pin, and each
# timing group as {pin related type}
proc model_arcs {file} {
  set arcs {}
  set tree_path {}
  set groups {}
  set channel [open $file]
  set pin ""
  set type ""
  set related ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      dict set arcs $pin {}
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set related ""
    } elseif {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
      dict lappend arcs $pin $related
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      lappend groups [list $pin $related $type]
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} &&
              [regexp {cell_rise.*} $line]} {
      set rise_pending 1
    } elseif {[info exists rise_pending] && [regexp {values\s*\(\s*"([-0-9.eE]+)"} $line -> value]} {
      dict set tree_path $pin $type $value
      unset rise_pending
    }
  }
  close $channel
  if {[dict size $arcs] == 0 || [dict size $tree_path] == 0} {
    fail "no pins or no clock tree path in $file"
  }
  return [list $arcs $tree_path $groups]
}

lassign [model_arcs $model] arcs tree_path groups
if {[lindex [model_arcs $early_model] 2] ne $groups} {
  fail "$early_model and $model differ in their timing groups"
}

# ----------------------------------------------------------------------------
# Port timing in this session
# ----------------------------------------------------------------------------

proc port_clocks {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set found [get_full_name $source] [get_name $clock]
    }
  }
  return $found
}

# Zero delays on the clock of each arc, then the worst slack of each port
proc port_slacks {arcs load} {
  set clocks [port_clocks]
  set_clock_uncertainty 0 [all_clocks]
  set_load $load [all_outputs]
  set figures {}
  dict for {pin related} $arcs {
    set port [get_ports -quiet $pin]
    if {$port eq "" || [dict exists $clocks $pin]} {
      continue
    }
    set direction [get_property $port direction]
    foreach clock_pin [lsort -unique $related] {
      if {![dict exists $clocks $clock_pin]} {
        continue
      }
      set clock [dict get $clocks $clock_pin]
      if {$direction eq "input"} {
        set_input_delay 0 -clock $clock -add_delay $port
      } else {
        set_output_delay 0 -clock $clock -add_delay $port
      }
    }
  }
  dict for {pin related} $arcs {
    set port [get_ports -quiet $pin]
    if {$port eq "" || [dict exists $clocks $pin]} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
      set slacks [lmap end [find_timing_paths $side $port -path_delay $check] {$end slack}]
      if {[llength $slacks] > 0} {
        dict set figures $pin $check [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]
      }
    }
  }
  return $figures
}

if {$part eq "model"} {

# ----------------------------------------------------------------------------
# Model in its harness
# ----------------------------------------------------------------------------

# This part runs in OpenSTA, since the harness has no layout

read_liberty $model
read_liberty -min $early_model
read_verilog $work/harness.v
link_design harness
source $work/clocks.tcl
set_propagated_clock [all_clocks]
set figures [port_slacks $arcs $load]
set channel [open $work/model.figures w]
puts $channel $figures
close $channel
exit 0

}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]
foreach flavour {LVT RVT SLVT} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $stem $flavour $corner]
  }
}
read_liberty $library_dir/fakeram_256x128.lib

# Without ::clock_tree_built the SDC's port delays name no reference pin, so
# they can be taken off again. write_timing_model sets the derates aside, so
# the block is timed without them too.
# write_timing_model keeps the SDC's false paths but not its maximum delays
# (run 11's models have no hold arc from the resets and scan inputs, and
# setup arcs on them without the one-period bound), so the block is timed
# here without the maximum and minimum delays too: the resets and scan
# ports, which the SDC bounds by set_max_delay alone, are compared by their
# arcs, and the hand-off SDC carries their bounds.
# The models' clock-to-output arcs ignore every exception to the port, and
# the shift mode times scan_out hold on them. The block is therefore timed
# without the hold false paths to output ports as well. The shift model's
# constraints come without the mode's case analysis, as the model was
# written, since with SE held at 1 OpenSTA disables the clock gates' CLK to
# GCLK arcs and seven of the eight scan_out ports get no arrival.
set channel [open $model_sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
set exceptions 0
set output_holds 0
foreach line [split $text \n] {
  if {[regexp {^\s*(set_max_delay|set_min_delay)\M} $line]} {
    incr exceptions
  } elseif {[regexp {^\s*set_false_path\s+-hold\s+-to\s+\[get_ports\M} $line]} {
    incr output_holds
  } else {
    lappend kept $line
  }
}
set block_sdc $work/block.sdc
set channel [open $block_sdc w]
puts $channel "# Generated by scripts/check_views.tcl from $model_sdc, without maximum and minimum delays\
  and hold false paths to output ports"
puts $channel [join $kept \n]
close $channel
puts "Block timed without maximum and minimum delays ($exceptions) and hold false paths to outputs\
  ($output_holds) from $model_sdc"
read_sdc $block_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
sta::set_path_divider [spef_divider $spef]
read_spef $spef
sta::set_path_divider /
foreach clock [all_clocks] {
  foreach edge {{} -clock_fall} {
    unset_input_delay  -clock $clock {*}$edge [all_inputs]
    unset_output_delay -clock $clock {*}$edge [all_outputs]
  }
}

# Clock insertion delay over the registers and macros of each clock
set insertion {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set edge [$clock time rise]
    dict lappend insertion $name [expr {[get_property $pin arrival_min_rise] - $edge}] \
      [expr {[get_property $pin arrival_max_rise] - $edge}]
  }
}

# Harness: the model's cell with every port brought out
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bus $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
  dict lappend ports $bus [list $bit [string tolower [$bterm getIoType]]]
}
set channel [open $work/harness.v w]
puts $channel "// Generated by scripts/check_views.tcl: one $design in a harness"
puts $channel "module harness ([join [dict keys $ports] {, }]);"
dict for {bus bits} $ports {
  set direction [lindex $bits 0 1]
  if {[lindex $bits 0 0] eq ""} {
    puts $channel "  $direction $bus;"
  } else {
    set indices [lmap entry $bits {lindex $entry 0}]
    puts $channel "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
  }
}
puts $channel "  $design u_block ([join [lmap bus [dict keys $ports] {format .%s(%s) $bus $bus}] {, }]);"
puts $channel "endmodule"
close $channel

set channel [open $work/clocks.tcl w]
foreach clock [all_clocks] {
  puts $channel [format "create_clock -name %s -period %.3f \[get_ports {%s}\]" [get_name $clock] \
    [sta::time_sta_ui [$clock period]] [get_full_name [get_property $clock sources]]]
}
close $channel

set block_figures [port_slacks $arcs $load]

# Model session
set ::env(CHECK_VIEWS_PART) model
if {[catch {exec sta -no_init -exit [info script] >& $work/model.log} message]} {
  fail "the model session stopped, see $work/model.log"
}

# A warning there may mean an arc of the early model went unread
set channel [open $work/model.log]
set log [read $channel]
close $channel
if {[regexp -line {^(Warning|Error).*$} $log warning]} {
  fail "the model session warned: $warning"
}
set channel [open $work/model.figures]
set model_figures [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set failures 0
set compared 0
set worst 0.0
set worst_item ""
puts ""
puts "Model $model against the routed block at $corner, $mode mode (ps, tolerance $tolerance)"

# Clock insertion delay
dict for {pin types} $tree_path {
  set clock [dict get [port_clocks] $pin]
  set values [dict get $insertion $clock]
  set block_value(min_clock_tree_path) [tcl::mathfunc::min {*}$values]
  set block_value(max_clock_tree_path) [tcl::mathfunc::max {*}$values]
  dict for {type value} $types {
    set difference [expr {$value - $block_value($type)}]
    incr compared
    set verdict ok
    if {abs($difference) > $tolerance} {
      set verdict MISMATCH
      incr failures
    }
    puts [format "  %-24s %-20s model %8.1f  block %8.1f  %6.1f  %s" $pin $type $value $block_value($type) $difference $verdict]
  }
}

# Port slacks
set missing {}
foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $block_figures] [dict keys $model_figures]]]] {
  foreach check {max min} {
    set in_block [dict exists $block_figures $pin $check]
    set in_model [dict exists $model_figures $pin $check]
    if {$in_block != $in_model} {
      lappend missing "$pin $check ([expr {$in_block ? "block only" : "model only"}])"
      incr failures
      continue
    }
    if {!$in_block} {
      continue
    }
    incr compared
    set difference [expr {[dict get $model_figures $pin $check] - [dict get $block_figures $pin $check]}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_item "$pin [expr {$check eq "max" ? "setup" : "hold"}]"
    }
    if {abs($difference) > $tolerance} {
      incr failures
      puts [format "  %-40s %-5s model %8.1f  block %8.1f  %6.1f  MISMATCH" $pin \
        [expr {$check eq "max" ? "setup" : "hold"}] \
        [dict get $model_figures $pin $check] [dict get $block_figures $pin $check] $difference]
    }
  }
}
foreach item $missing {
  puts "  arc in one view only: $item"
}
puts [format "  %d figures compared, largest port difference %.1f ps (%s)" $compared $worst $worst_item]

if {$compared == 0} {
  fail "nothing was compared"
}
if {$failures > 0} {
  puts "check_views $corner $mode: FAIL ($failures figures off by more than $tolerance ps or missing)"
  exit 1
}
puts "check_views $corner $mode: PASS"
