# ============================================================================
# final.tcl                  Final report: grid layer RC, SPEF per corner
# ============================================================================
# The flow sources this file as PRE_FINAL_REPORT_TCL and again as
# POST_FINAL_REPORT_TCL. ::grid_layer_rc tells the second pass apart.

if {![info exists ::grid_layer_rc]} {

# ----------------------------------------------------------------------------
# Before the report
# ----------------------------------------------------------------------------

# M8 and M9 grid resistance
# The platform gives both layers no resistance, which stops the IR drop
# analysis of the final report (PSM-0021). The values are the extraction
# rules' own, in kohm per um at minimum width.
set ::grid_layer_rc {M8 8.4e-3 M9 8.9e-3}
foreach {layer resistance} $::grid_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}

} else {

# ----------------------------------------------------------------------------
# Timing with the SPEF read once for each corner
# ----------------------------------------------------------------------------

# The stock report reads the SPEF without a corner, which leaves hold at the
# fast corner a few ps away from sign-off. The block is also flat, so a slash
# is part of a name, and the SPEF is read from a copy with | as its divider,
# or the reader looks for a module at each slash.
set spef      $::env(RESULTS_DIR)/6_final.spef
set flat_spef $::env(RESULTS_DIR)/6_final_flat.spef
exec sed {0,/^\*DIVIDER \//s//*DIVIDER |/} $spef > $flat_spef
sta::set_path_divider |
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $flat_spef
}
sta::set_path_divider /

foreach corner $::env(CORNERS) {
  puts "Final timing at corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

}
