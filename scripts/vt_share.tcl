# ============================================================================
# vt_share.tcl               SLVT share of the placed cells
# ============================================================================
# Usage: [ODB=...] [SLVT_LIMIT_PCT=32] openroad -no_init -exit scripts/vt_share.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb   [setting ODB build/flow/results/asap7/ferrara_cce/base/6_final.odb]
set limit [setting SLVT_LIMIT_PCT 32]

if {![file exists $odb]} {
  puts "vt_share: FAIL (no database $odb)"
  exit 1
}
read_db $odb

# Count by threshold flavour
array set count {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  # Fill, decap and tap cells carry no logic and are not counted
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
      [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown [$master getName]
  }
}

# Report
set total [expr {$count(L) + $count(R) + $count(SL)}]
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL} {
  set share [expr {$total ? 100.0 * $count($flavour) / $total : 0.0}]
  puts [format "%-8s %8d %7.1f%%" ${flavour}VT $count($flavour) $share]
}
puts [format "%-8s %8d" total $total]

if {[llength $unknown] > 0} {
  puts "vt_share: FAIL ([llength $unknown] cells of unknown flavour, e.g. [lindex $unknown 0])"
  exit 1
}
if {$total == 0} {
  puts "vt_share: FAIL (no standard cells in $odb)"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
if {$share <= $limit} {
  puts [format "vt_share: PASS (SLVT %.1f%% of %d cells, limit %s%%)" $share $total $limit]
} else {
  puts [format "vt_share: FAIL (SLVT %.1f%% of %d cells, limit %s%%)" $share $total $limit]
  exit 1
}
