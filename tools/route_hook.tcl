# ===========================================================================
# route_hook.tcl : layer range of every clock net for routing
# ===========================================================================

# set_routing_layers -clock binds only nets that reach no register or macro
# clock pin, so the leaves are held to the clock layers by name before the
# first global route.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
}
set_net_routing -layers $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER) [get_nets $clock_nets]
puts "route: [llength $clock_nets] clock nets held to $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)"
