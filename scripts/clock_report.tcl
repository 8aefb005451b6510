# ============================================================================
# clock_report.tcl           Clock insertion delay and skew, one corner
# ============================================================================
# Usage: CORNER=SS|TT|FF [ODB=...] [SPEF=...] [SDC=...] [INSERTION_LIMIT_PS=350]
#        [SKEW_LIMIT_PS=80] openroad -no_init -exit scripts/clock_report.tcl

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
  puts "clock_report $::corner: FAIL ($reason)"
  exit 1
}

set corner    [setting CORNER SS]
set results   [setting RESULTS build/flow/results/asap7/ferrara_cce/base]
set odb       [setting ODB $results/6_final.odb]
set spef      [setting SPEF build/views/ferrara_cce_$corner.spef]
set sdc       [setting SDC constraints/func.sdc]
set clocks    [setting CLOCKS {clk pclk}]
set insertion_limit [setting INSERTION_LIMIT_PS 350]
set skew_limit      [setting SKEW_LIMIT_PS 80]

if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
# SPEF=estimate judges a database from before routing on placement estimates
foreach file [list $odb $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
if {$spef ne "estimate" && ![file exists $spef]} {
  fail "missing $spef"
}

# ----------------------------------------------------------------------------
# Block at this corner
# ----------------------------------------------------------------------------

read_db $odb
set block [ord::get_db_block]

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach stem {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $stem $flavour $corner]
  }
}

# The SRAM macros have one typical view, used at every corner
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
    set masters([[$inst getMaster] getName]) 1
  }
}
foreach master [array names masters] {
  if {![file exists $library_dir/$master.lib]} {
    fail "no Liberty view for macro $master"
  }
  read_liberty $library_dir/$master.lib
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef eq "estimate"} {
  # Clocks are propagated first, or the estimate leaves clock nets ideal
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
  set parasitics "placement estimates"
} else {
  sta::set_path_divider [spef_divider $spef]
  read_spef $spef
  sta::set_path_divider /
  set parasitics $spef
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins and the macros' clock pins; clock gates are not sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks $pin register
  }
}
foreach inst $macro_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [get_property $pin is_clock]} {
      dict set sinks $pin macro
    }
  }
}

# ----------------------------------------------------------------------------
# Latency of every sink, per clock
# ----------------------------------------------------------------------------

# A sink's latency is the mean of its early and late arrival, as derated by the
# SDC. The insertion delay is judged on the latest late arrival.
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "clock $name is not defined by $sdc"
  }
  set count($name)  0
  set macro_count($name) 0
  set late($name)   {}
  set mean($name)   {}
  set macro_mean($name) {}
}

dict for {pin kind} $sinks {
  set name [get_full_name $pin]
  set pin_clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  foreach clock_name $pin_clocks {
    if {$clock_name ni $clocks} {
      continue
    }
    set edge [[get_clocks $clock_name] time rise]
    set early_arrival [get_property $pin arrival_min_rise]
    set late_arrival  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early_arrival] || ![string is double -strict $late_arrival]} {
      fail "no clock arrival at $name"
    }
    set late_latency [expr {$late_arrival - $edge}]
    set mean_latency [expr {($early_arrival + $late_arrival) / 2.0 - $edge}]
    incr count($clock_name)
    lappend late($clock_name) $late_latency
    lappend mean($clock_name) [list $mean_latency $name]
    if {$kind eq "macro"} {
      incr macro_count($clock_name)
      lappend macro_mean($clock_name) [list $mean_latency $name]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts "Clock insertion delay and skew at $corner (ps, from the clock pin), parasitics from $parasitics"
puts [format "%-6s %-6s %7s %7s %10s %10s %10s %8s" \
  clock corner sinks macros late_max mean_max mean_min skew]

set verdict PASS
foreach name $clocks {
  if {$count($name) == 0} {
    fail "clock $name reaches no sink"
  }
  set sorted [lsort -real -index 0 $mean($name)]
  set earliest [lindex $sorted 0]
  set latest   [lindex $sorted end]
  set insertion [tcl::mathfunc::max {*}$late($name)]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "%-6s %-6s %7d %7d %10.1f %10.1f %10.1f %8.1f" $name $corner \
    $count($name) $macro_count($name) $insertion [lindex $latest 0] [lindex $earliest 0] $skew]
  puts "       earliest [lindex $earliest 1]"
  puts "       latest   [lindex $latest 1]"
  foreach entry [lsort -real -index 0 $macro_mean($name)] {
    puts [format "       macro %-40s %8.1f" [lindex $entry 1] [lindex $entry 0]]
  }
  set result($name) PASS
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set result($name) FAIL
    set verdict FAIL
  }
  set summary($name) [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $insertion $insertion_limit $skew $skew_limit]
}

puts ""
foreach name $clocks {
  puts "clock_report $corner $name: $result($name) ($summary($name))"
}
puts "clock_report $corner: $verdict"
if {$verdict ne "PASS"} {
  exit 1
}
