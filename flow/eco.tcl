# ============================================================================
# eco.tcl                    Timing ECO on the routed database
# ============================================================================
# Usage: ECO_INPUT=... ECO_RESULTS=... [PARASITICS=...] [SDC=...]
#        openroad -exit -threads 8 flow/eco.tcl
# The database is written as 6_1_fill.odb of the ECO's own flow variant, which
# the flow then finishes (final report, GDS).

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set input       [setting ECO_INPUT build/flow/results/asap7/ferrara_cce/base/6_final.odb]
set results     [setting ECO_RESULTS build/flow/results/asap7/ferrara_cce/eco]
set parasitics  [setting PARASITICS build/signoff/ferrara_cce/parasitics]
set sdc         [setting SDC constraints/func.sdc]
set setup_margin [setting SETUP_SLACK_MARGIN 0]
set hold_margin  [setting HOLD_SLACK_MARGIN 15]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

file mkdir $results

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

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sign-off's parasitics, one file a corner
# A flat layout's SPEF may use | as its divider, since names hold a slash.
foreach {corner kit_corner} {slow SS fast FF} {
  set spef $parasitics/$kit_corner.spef
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
}
sta::set_path_divider /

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

# Sizing, threshold swaps and buffering only. With the routed database's
# guides loaded, buffer removal and pin swaps crash this OpenROAD build.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
  -sequence "sizeup,vt_swap,buffer" -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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
puts "eco: $touched nets to route again"

global_route -end_incremental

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
