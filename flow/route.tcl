# ===========================================================================
# route.tcl : global route, repair, detailed route and fill
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/5_cts/frb.odb
source flow/load_corners.tcl
source flow/summary.tcl
source flow/pin_guards.tcl
set folder $::env(FLOW_BUILD)/6_route
file delete -force $folder/repair
file mkdir $folder/reports

proc on_layer {net layer_name} {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq $layer_name} { return 1 }
  }
  return 0
}

# The last round of the global router gives the overflow left.
proc routed_overflow {text} {
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)} $text -> overflow]} {
    error "route: no congestion total in the global router's report"
  }
  return $overflow
}

# Only trunk nets keep to the clock layers in the global router, so each
# leaf net that still crosses the top signal layer is routed again with the
# signal layers cut to the clock range. The router's incremental mode takes
# a net whose pin was taken off and on again as changed. Signal nets on the
# top layer are routed again alongside.
proc keep_clocks_low {} {
  set top_layer $::env(MAX_ROUTING_LAYER)
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [on_layer $net $top_layer]} { lappend leaves $net }
  }
  puts "route: [llength $leaves] clock nets on $top_layer"
  if {![llength $leaves]} { return "" }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_CLOCK_LAYER)
  with_output_to_variable text {
    global_route -start_incremental
    foreach net $leaves {
      set pin [lindex [$net getITerms] end]
      $pin disconnect
      $pin connect $net
    }
    global_route -end_incremental
  }
  puts $text
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach net $leaves {
    if {[on_layer $net $top_layer]} {
      puts stderr "route: clock net [$net getName] keeps guides on $top_layer"
      exit 1
    }
  }
  return $text
}

# Overflow left after an incremental route, or 0 where it names none.
# A line that announces the router's own second pass of rerouting reports a
# passing state, not the result, so it is left out before the text is read.
# Overflow that the routes held before the edits counts too.
proc incremental_overflow {text} {
  if {[regexp {exceed the adjusted capacity by (\d+) tracks} $text -> tracks]} { return $tracks }
  if {[regexp {routes already in memory overflow their gcell edges by (\d+) tracks} $text -> tracks]} { return $tracks }
  set result {}
  foreach line [split $text "\n"] {
    if {![regexp {left an overflow of \d+\. Rerouting them} $line]} { lappend result $line }
  }
  if {[regexp -nocase {overflow} [join $result "\n"]]} { error "route: unread overflow in '$text'" }
  return 0
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Clock leaves rerouted onto the clock layers after a full route left
# overflow at the lanes' SRAM pins, so the hook binds them beforehand and
# keep_clocks_low only checks.
source $::env(ROUTE_HOOK)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
with_output_to_variable text {
  global_route -allow_congestion -verbose -congestion_report_file $folder/reports/congestion.rpt
}
puts $text
set overflow [routed_overflow $text]
set overflow [expr {max($overflow, [incremental_overflow [keep_clocks_low]])}]
puts "route: overflow $overflow tracks after global route"

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
write_reports $folder/global
write_summary $folder/global global $overflow
# With the coupling-aware aim the setup repair sees switching neighbours
# too, and the plain figures above stay as they were. Hold is repaired on
# the plain wires, and on the crosstalk analysis in the ECO.
source flow/hold_repair.tcl
set aim $::env(REPAIR_CROSSTALK_AIM)
if {$aim} {
  source $::env(AIM_HOOK)
  crosstalk_aim_on
}
set setup_slack [sta::worst_slack_cmd max]
if {$aim} { crosstalk_aim_off }
set hold_slack  [sta::worst_slack_cmd min]
puts "route: after global route setup [format %.1f [expr {1e12 * $setup_slack}]] ps, hold [format %.1f [expr {1e12 * $hold_slack}]] ps"
set repaired [expr {$setup_slack < 0 || $hold_slack < 0}]
if {$repaired} {
  with_output_to_variable text {
    global_route -start_incremental
    if {$aim} { crosstalk_aim_on }
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    if {$aim} { crosstalk_aim_off }
    repair_hold $::env(HOLD_SLACK_MARGIN)
    detailed_placement
    global_route -end_incremental
  }
  puts $text
  set overflow [expr {max($overflow, [incremental_overflow $text])}]
  set overflow [expr {max($overflow, [incremental_overflow [keep_clocks_low]])}]
}
if {$repaired} {
  estimate_parasitics -global_routing
  write_summary $folder/repair repair $overflow
}
check_placement
save_stage $folder 1_global

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
# The time limit ends a route that does not converge, with its markers
# left in the report.
set guards [add_pin_guards]
detailed_route \
  -output_drc         $folder/reports/drc.rpt \
  -droute_end_iter    $::env(DROUTE_END_ITER) \
  -droute_time_limit  $::env(DROUTE_TIME_LIMIT) \
  -verbose 1
set router_drc [drt::detailed_route_num_drvs]
remove_pin_guards $guards
puts "route: $router_drc markers left by the router"

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Outputs and figures
# ---------------------------------------------------------------------------
save_stage $folder frb
extract_for_timing $folder/frb.spef
write_reports $folder
write_summary $folder route $overflow $router_drc
