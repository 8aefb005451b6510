# ============================================================================
# place_timing.tcl           Timing of a placed database at SS and FF
# ============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

define_corners slow fast
foreach vt {LVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty -corner slow $file
  }
  foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*] {
    read_liberty -corner fast $file
  }
}
read_liberty -corner slow $lib_dir/fakeram_256x128.lib
read_liberty -corner fast $lib_dir/fakeram_256x128.lib

read_db $::env(ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Summary
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
puts "setup violators [sta::endpoint_violation_count max] hold violators [sta::endpoint_violation_count min]"

# Worst paths
report_checks -scenes slow -path_delay max -group_path_count 20 -format end
report_checks -scenes slow -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -format end

# SLVT share
set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts "cells $cells slvt $slvt share [format %.1f [expr {100.0 * $slvt / $cells}]]%"
