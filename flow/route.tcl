# ============================================================================
# route.tcl                  Routing layers and clock trunk layers
# ============================================================================
# The flow sources this file as PRE_GLOBAL_ROUTE_TCL and again as
# POST_GLOBAL_ROUTE_TCL. The second pass is recognised by the global routes.

set block [ord::get_db_block]

if {![grt::have_routes]} {

# ----------------------------------------------------------------------------
# Before global routing
# ----------------------------------------------------------------------------

# Routing layers
# Signals route on M2 to M7 and the clock on M4 to M7. M1 is left to pin
# access, and M8 and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7

} else {

# ----------------------------------------------------------------------------
# After global routing
# ----------------------------------------------------------------------------

# Clock trunk onto M6 and M7
# The router takes one layer range for every clock net. The trunk nets carry
# the CLOCK_TRUNK rule, so they are routed again alone, with the clock range
# narrowed to M6 and M7, and the range is then put back. The other nets keep
# their routes.
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "CLOCK_TRUNK"} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] == 0} {
  error "route: no net carries the CLOCK_TRUNK rule"
}

set_routing_layers -clock M6-M7
foreach net $trunk_nets {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  grt::add_net_to_route $net
}
global_route -verbose
set_routing_layers -clock M4-M7

# Trunk layers as routed, pin access aside
foreach net $trunk_nets {
  set layers {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {abs([$box dx] - [$box dy]) > 2 * [$block getDbUnitsPerMicron]} {
      lappend layers [[$guide getLayer] getName]
    }
  }
  puts "route: trunk net [$net getName] runs on [lsort -unique $layers]"
}

}
