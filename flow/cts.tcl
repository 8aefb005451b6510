# ============================================================================
# cts.tcl                    Clock trunk, clock tree and post-tree repair
# ============================================================================
# The flow sources this file twice, as PRE_CTS_TCL and as POST_CTS_TCL. The
# first pass leaves the SRAM clock pins in ::sram_clock_pins, and the second
# pass is recognised by that list.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![info exists ::sram_clock_pins]} {

# ----------------------------------------------------------------------------
# Before the tree
# ----------------------------------------------------------------------------

# Clock wire estimate on the upper layers
set_wire_rc -clock -layers {M5 M6}

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. They are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Clock gates split by location
# A clock gate whose registers are spread over the block is split into copies,
# each placed among a group of at most 20 registers within a half perimeter of
# 30 um, so that every gate sits near its leaves and drives them without a
# buffer. Every copy is an SLVT ICGx2, for the drive that its group's wire needs.
proc split_sinks {sinks limit span} {
  set xs [lmap iterm $sinks {[$iterm getBBox] xCenter}]
  set ys [lmap iterm $sinks {[$iterm getBBox] yCenter}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gate_limit  20
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set gates_before 0
set gates_after  0
set ::gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  incr gates_before
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] == 0} {
    continue
  }
  set groups [split_sinks $sinks $gate_limit [expr {30 * $dbu}]]
  regsub -all {[^A-Za-z0-9_]} [$gate getName] _ stem
  set index 0
  foreach group $groups {
    set xs [lmap iterm $group {[$iterm getBBox] xCenter}]
    set ys [lmap iterm $group {[$iterm getBBox] yCenter}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      set copy $gate
      $gate swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master ${stem}_split_$index]
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        if {$input ne "NULL"} {
          [$copy findITerm $pin] connect $input
        }
      }
      set net [odb::dbNet_create $block ${stem}_split_net_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend ::gated_nets [[$copy findITerm GCLK] getNet]
    incr index
    incr gates_after
  }
}
puts "cts: $gates_before clock gates split into $gates_after"

# Test enable tree of the clock gates
# Every copy joins its gate's SE net, so the repairs string tens of SE pins on
# each buffer of scan_en (up to 92, and 337 ps at FF in run 13). The SE pins
# get leaf buffers of at most 24 pins within 40 um under branch buffers, as
# the flip-flops have, hung on the net of the port buffer.
proc is_data_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc enable_buffer_level {block master pins limit span prefix} {
  set inputs {}
  set index 0
  foreach group [split_sinks $pins $limit $span] {
    set xs [lmap pin $group {[$pin getBBox] xCenter}]
    set ys [lmap pin $group {[$pin getBBox] yCenter}]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation \
      [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
      [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

set enable_roots {}
set enable_buffers {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set pin [$gate findITerm SE]
  set root [$pin getNet]
  if {$root eq "NULL"} {
    continue
  }
  # Up through buffers, short of a buffer that a port drives
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![is_data_buffer [$driver getInst]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL" || [$above getFirstOutput] eq "NULL"} {
      break
    }
    dict set enable_buffers [$driver getInst] 1
    set root $above
  }
  dict lappend enable_roots [$root getName] $pin
}

set leaf_master   [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_index 0
foreach {root_name pins} $enable_roots {
  set root [$block findNet $root_name]
  foreach pin $pins {
    $pin disconnect
  }
  set leaf_inputs   [enable_buffer_level $block $leaf_master $pins 24 [expr {40 * $dbu}] \
                       test_enable_leaf_$tree_index]
  set branch_inputs [enable_buffer_level $block $branch_master $leaf_inputs 24 [expr {150 * $dbu}] \
                       test_enable_branch_$tree_index]
  foreach input $branch_inputs {
    $input connect $root
  }
  puts [format "cts: test enable %s: %d SE pins, %d leaf buffers, %d branch buffers" \
    $root_name [llength $pins] [llength $leaf_inputs] [llength $branch_inputs]]
  incr tree_index
}

# Buffers of the old test enable nets left without a load
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach buffer [dict keys $enable_buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$loads > 0 || [llength [$output getBTerms]] > 0} {
        continue
      }
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset enable_buffers $buffer
    incr removed
    set changed 1
  }
}
puts "cts: $removed buffers of the old test enable nets removed"

# Copies legalised before the tree
# Each copy was put at the centre of its group, where another copy or cell
# may stand. The tree builder takes a sink by its location, and in run 10 it
# dropped one of two copies at one point (1197 sinks in, 1196 in the tree),
# which left that copy's clock pin unconnected.
detailed_placement

# Each gate drives its group directly, so the tree builder stops at the gates
# The nets are kept in the order of their names. Sorted as object handles,
# which hold memory addresses, their order changed from run to run, and runs
# 14 and 15 padded 275 and 276 gates from the same placement.
set gated_by_name {}
foreach net $::gated_nets {
  dict set gated_by_name [$net getName] $net
}
set ::gated_nets [lmap name [lsort [dict keys $gated_by_name]] {dict get $gated_by_name $name}]
foreach net $::gated_nets {
  cts::set_skip_clock_nets $net
}

# Trunk line along the lower edge of the macro row
set macro_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {$macro_bottom / double($dbu) - 3.0}]

# Trunk end at the centre of the registers and clock gates
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sink_x {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sink_x [[$iterm getBBox] xCenter]
  }
}
set trunk_end [expr {([tcl::mathfunc::min {*}$sink_x] + [tcl::mathfunc::max {*}$sink_x]) / 2.0 / $dbu}]

set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_start [expr {[[$block getCoreArea] xMin] / double($dbu) + 2.0}]

# Trunk repeaters
# One strong buffer at the pin, then one about every 100 um towards the trunk
# end. None stands at the trunk end itself, where the tree builder puts its
# root buffer: a repeater there, 1 um from the root, adds its delay and
# nothing else. Each trunk net has a single load, so the tree builder passes
# it unchanged and builds the tree from the last one.
set trunk_cell     BUFx16f_ASAP7_75t_SL
set trunk_spacing  100.0
set trunk_segments [expr {max(1, int(ceil(($trunk_end - $trunk_start) / $trunk_spacing)))}]
set net_name [$clock_net getName]
set trunk_buffers {}
for {set index 0} {$index < $trunk_segments} {incr index} {
  set x [expr {$trunk_start + $index * ($trunk_end - $trunk_start) / $trunk_segments}]
  set y [expr {$index == 0 ? [$pin_box yCenter] / double($dbu) : $trunk_y}]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trunk_cell -net $net_name \
    -location [list $x $y] -buffer_name clk_trunk_buffer_$index -net_name clk_trunk_net_$index]]
  # The tree builder skips a net that a TIMING buffer of its own kind drives
  $buffer setSourceType USER
  lappend trunk_buffers $buffer
  set net_name [[[$buffer findITerm Y] getNet] getName]
}

# Trunk nets, pin to tree root, in order
set ::clock_trunk_nets {}
foreach buffer $trunk_buffers {
  lappend ::clock_trunk_nets [[[$buffer findITerm A] getNet] getName]
}
lappend ::clock_trunk_nets $net_name

# Trunk rule: twice the spacing on M4 to M7, at the minimum width
# ASAP7 allows no M6 width that is an even multiple of its minimum, and a via
# must be as wide as its wire, so the rule widens nothing. The router treats a
# net as clock by its signal type, which insert_buffer leaves at SIGNAL.
create_ndr -name CLOCK_TRUNK -spacing {M4:M7 *2} -width {M1:M9 *1}
foreach net_name $::clock_trunk_nets {
  [$block findNet $net_name] setSigType CLOCK
  assign_ndr -ndr CLOCK_TRUNK -net $net_name
}
puts [format "cts: trunk of %d buffers from x %.1f to %.1f um at y %.1f um" \
  $trunk_segments $trunk_start $trunk_end $trunk_y]

# Tree builder settings, SLVT buffers only
# With LVT clock cells the insertion delay at SS was 436 ps against the
# 350 ps limit (run 5), about eleven stages of 30 ps. The trunk, the tree, the
# clock gate copies and the balancing buffers are SLVT. The LVT and RVT
# buffers and inverters are barred while the tree is built, clock net repair
# included, and freed again before timing repair. The clock cells are a few
# hundred of the block's cells, far inside the 32% SLVT share.
set ::barred_clock_cells [get_lib_cells {*/BUF*_ASAP7_75t_L */INV*_ASAP7_75t_L
                                         */BUF*_ASAP7_75t_R */INV*_ASAP7_75t_R}]
set_dont_use $::barred_clock_cells
set_cts_config \
  -buf_list                      {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf                      BUFx16f_ASAP7_75t_SL \
  -apply_ndr                     root_only \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 25

} else {

# ----------------------------------------------------------------------------
# After the tree
# ----------------------------------------------------------------------------

proc clock_arrival {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [$iterm getInst] [[$iterm getMTerm] getName]]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# Clock sinks below a net: {ungated nets} {ungated sinks} {gated sinks}
# Buffers and inverters are walked through. Below a clock gate every sink
# counts as gated.
proc clock_sinks {root_net} {
  set nets [list [list $root_net 0]]
  set ungated_nets {}
  set ungated {}
  set gated {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net behind_gate
    if {!$behind_gate} {
      lappend ungated_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[is_buffer $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set gate [expr {$behind_gate || ![is_buffer $inst]}]
          lappend nets [list [$output getNet] $gate]
        }
      } elseif {$behind_gate} {
        lappend gated $iterm
      } else {
        lappend ungated $iterm
      }
    }
  }
  return [list $ungated_nets $ungated $gated]
}

# Every clock pin on a net
# A register or clock gate whose clock pin the tree left open stops the run.
# The SRAM clock pins are open until they are hung on the tree below, and are
# checked once they are.
proc open_clock_pins {block with_macros} {
  set open {}
  foreach inst [$block getInsts] {
    if {!$with_macros && [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" &&
          [[$iterm getMTerm] getName] in {CLK clk}} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "cts: [llength $open] clock pins left open: [lrange $open 0 9]"
  }
}
open_clock_pins $block 0

set root_net [$block findNet [lindex $::clock_trunk_nets end]]

# Registers on inner nets of the register tree
# The tree builder can hang a register on a net that also drives tree
# buffers: in run 13 the first stage of the core reset synchronizer sat on a
# level-3 net with five leaf buffers, and its clock pin saw 71.35 ps at TT,
# over the 60 ps limit. Each such register moves to the nearest leaf net
# that clocks registers. The tree builder's dummy loads drive nothing and do
# not make a net inner, and clock gates stay where they are.
proc tree_children {net} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend children [$output getNet]
    }
  }
  return $children
}

proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![$master isBlock] &&
        ![regexp {^ICG} [$master getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

lassign [clock_sinks $root_net] ungated_nets ungated gated
set leaves {}
set inner_nets {}
foreach net $ungated_nets {
  if {[llength [tree_registers $net]] == 0} {
    continue
  }
  if {[llength [tree_children $net]] == 0} {
    lappend leaves [$net getFirstOutput]
  } else {
    lappend inner_nets $net
  }
}

set inner 0
foreach net $inner_nets {
  foreach iterm [tree_registers $net] {
    set x [[$iterm getBBox] xCenter]
    set y [[$iterm getBBox] yCenter]
    set nearest ""
    foreach driver $leaves {
      set box [$driver getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$nearest eq "" || $distance < $best_distance} {
        set nearest $driver
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect [$nearest getNet]
    puts [format "cts: %s/%s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$net getName] [[$nearest getNet] getName] \
      [expr {$best_distance / double($dbu)}]]
    incr inner
  }
}
puts "cts: $inner registers moved from inner tree nets to leaves"
estimate_parasitics -placement

# Register tree against the gated branches
# The tree builder delays the register tree by a chain of buffers to match the
# clock-gated branches, and may overshoot. The chain is shortened, or
# lengthened, until the mean latency of the ungated registers is within half a
# stage of the gated ones.
set chain_cell BUFx16f_ASAP7_75t_SL
for {set round 0} {$round < 20} {incr round} {
  lassign [clock_sinks $root_net] ungated_nets ungated gated
  if {[llength $ungated] == 0 || [llength $gated] == 0} {
    break
  }
  set offset [expr {[mean_arrival $ungated] - [mean_arrival $gated]}]

  # Single-load buffers from the trunk end down to the register tree, the
  # branch below which no clock gate lies
  set chain {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} {
      continue
    }
    set walk {}
    set inst [$iterm getInst]
    while {1} {
      lappend walk $inst
      set net [[$inst getFirstOutput] getNet]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }
    lassign [clock_sinks $net] below_nets below_ungated below_gated
    if {[llength $below_ungated] > 0 && [llength $below_gated] == 0} {
      set chain $walk
      set chain_net $net
    }
  }
  if {[llength $chain] == 0} {
    puts "cts: no buffer chain leads to the register tree"
    break
  }
  set buffer [lindex $chain end]
  set stage [expr {[clock_arrival $buffer Y] - [clock_arrival $buffer A]}]
  puts [format "cts: ungated registers %.1f ps after the gated ones, chain of %d buffers of %.1f ps" \
    $offset [llength $chain] $stage]
  if {abs($offset) < $stage / 2.0} {
    break
  }

  if {$offset > 0 && [llength $chain] > 1} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  } elseif {$offset < 0} {
    set location [lmap value [$buffer getLocation] {expr {$value / double($dbu)}}]
    set added [sta::sta_to_db_inst [insert_buffer -buffer_cell $chain_cell \
      -net [$chain_net getName] -location $location -buffer_name clk_balance_buffer \
      -net_name clk_balance_net]]
    $added setSourceType TIMING
    [[$added findITerm A] getNet] setSigType CLOCK
  } else {
    break
  }
  estimate_parasitics -placement
}

# Early clock gates padded
# A gate copy that drives a few registers switches faster than the rest. A gate
# whose registers are more than 20 ps ahead of the gated mean gets a buffer in
# front of its clock pin, for up to three rounds.
set pad_cell BUFx2_ASAP7_75t_L
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_sinks $root_net] ungated_nets ungated gated
  set gated_mean [mean_arrival $gated]
  set padded 0
  foreach net $::gated_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 || [mean_arrival $loads] > $gated_mean - 20.0} {
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    set location [lmap value [$gate getLocation] {expr {$value / double($dbu)}}]
    set added [sta::sta_to_db_inst [insert_buffer -buffer_cell $pad_cell \
      -load_pins [sta::find_pin [$gate getName]/CLK] -location $location \
      -buffer_name clk_pad_buffer -net_name clk_pad_net]]
    $added setSourceType TIMING
    [[$added findITerm Y] getNet] setSigType CLOCK
    incr padded
  }
  puts "cts: $padded early clock gates padded in round [expr {$round + 1}]"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# SRAM clock pins onto the clock gate tree
# Each SRAM gets a buffer of the leaf kind at its clock pin, fed from the
# output of the nearest leaf buffer that drives clock gates, so that the SRAM
# sits beside the clock gates and its buffer stands in for a gate's delay.
# The ungated register tree has too few leaves near the macro row: fed from
# the nearest of them, 72 um away, the SRAM clocks came 16 to 41 ps after the
# register mean (run 10 trial), against 2 to 20 ps in run 7.
set leaves {}
foreach net $::gated_nets {
  set gate [[$net getFirstOutput] getInst]
  set clock_net [[$gate findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] in {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} &&
      [$inst getSourceType] eq "TIMING"} {
    dict set leaves $inst 1
  }
}
if {[dict size $leaves] == 0} {
  error "cts: no leaf buffer drives a clock gate below [$root_net getName]"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  set pin_x [[$iterm getBBox] xCenter]
  set pin_y [[$iterm getBBox] yCenter]

  set nearest ""
  foreach leaf [dict keys $leaves] {
    set box [[$leaf findITerm Y] getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $leaf
      set best_distance $distance
    }
  }
  set feed_net [[$nearest findITerm Y] getNet]

  regsub -all {[^A-Za-z0-9_]} $inst_name _ name
  set buffer [odb::dbInst_create $block [$nearest getMaster] clk_sram_buffer_$name]
  set net    [odb::dbNet_create $block clk_sram_net_$name]
  $net setSigType CLOCK
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Below the macro edge, legalised by the detailed placement further down
  set macro_box [$macro getBBox]
  set y [expr {max([[$block getCoreArea] yMin], [$macro_box yMin] - 2 * $dbu)}]
  $buffer setLocation [expr {min(max($pin_x, [$macro_box xMin]), [$macro_box xMax])}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s fed from %s, beside %s %.1f um away" $inst_name $pin_name \
    [$feed_net getName] [$nearest getName] [expr {$best_distance / double($dbu)}]]
}

estimate_parasitics -placement
set target [mean_arrival [concat $ungated $gated]]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  puts [format "cts: %s/%s at %.1f ps, registers at %.1f ps" $inst_name $pin_name \
    [clock_arrival [$block findInst $inst_name] $pin_name] $target]
}
unset_dont_use $::barred_clock_cells
open_clock_pins $block 1

# Constraints again, with the tree built
# Port budgets count from the mean clock arrival, which the SDC reads from the
# tree once ::clock_tree_built is set. The flow's constraints are the repair
# copy of the functional ones (flow/repair_sdc.tcl): the scan controls are
# free, so every scan input of a flip-flop is timed at the functional clock,
# and the scan ports and lockup latches carry the shift mode's hold checks,
# which the repair below then meets with the functional ones.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair at both corners
repair_timing_helper

# Scan port hold paths that the repair left short
source [file join [file dirname [info script]] scan_hold.tcl]
pad_scan_hold $::env(HOLD_SLACK_MARGIN) {estimate_parasitics -placement}

# Legalise
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree report
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

}
