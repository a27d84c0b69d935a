# ===========================================================================
# summary.tcl : stage figures at each corner for the run table
# ===========================================================================

# Violating endpoints are counted from the end report of each corner, which
# stays beside the summary.
proc violations {path_delay corner file} {
  report_checks -path_delay $path_delay -scene $corner -format end -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 > $file
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match *VIOLATED* $line]} { incr count }
  }
  close $channel
  return $count
}

proc write_summary {folder stage {overflow -} {router_drc -}} {
  file mkdir $folder/reports
  with_output_to_variable area_text { report_design_area }
  if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_text -> area utilization]} {
    error "summary: no area in '$area_text'"
  }
  set lines [list [format "%-6s %-6s %9s %11s %9s %11s %10s %9s %10s %10s %6s" \
    stage corner wns_ps tns_ps hold_ps setup_ends hold_ends overflow router_drc area_um2 util]]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set wns  [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set tns  [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set setup_ends [violations max $corner $folder/reports/setup_ends_$corner.rpt]
    set hold_ends  [violations min $corner $folder/reports/hold_ends_$corner.rpt]
    lappend lines [format "%-6s %-6s %9.1f %11.1f %9.1f %11d %10d %9s %10s %10.1f %6.1f" \
      $stage $::env(CORNER_PROCESS_$corner) $wns $tns $hold $setup_ends $hold_ends $overflow $router_drc $area $utilization]
  }
  set channel [open $folder/summary.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Paths, skew and limits of a stage, at both corners.
proc write_reports {folder} {
  file mkdir $folder/reports
  report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $folder/reports/setup_paths.rpt
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -scene $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap input_pins fanout} -digits 1 > $folder/reports/hold_paths_$corner.rpt
  }
  with_output_to_variable text {
    report_clock_skew -digits 1
    report_clock_skew -hold -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set channel [open $folder/reports/clock_and_limits.rpt w]
  puts $channel $text
  close $channel
}
