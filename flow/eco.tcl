# ===========================================================================
# eco.tcl : repair on extracted wires with incremental routing
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/load_corners.tcl
source flow/summary.tcl
source flow/bus_wires.tcl
source flow/crosstalk_parasitics.tcl
source flow/glitch_repair.tcl
source flow/pin_guards.tcl
source flow/hold_repair.tcl
set folder $::env(ECO_FOLDER)

set channel [open $folder/repair.txt]
set repair [string trim [read $channel]]
close $channel

# ---------------------------------------------------------------------------
# Repair and incremental route
# ---------------------------------------------------------------------------
# The crosstalk analysis's parasitics are read at each corner. Fillers come
# out so that new cells find room, the global router routes the changed
# nets in its incremental mode, and the detailed router reroutes only
# those. Long glitching nets get a driver of their own at their judged
# receivers, and sizing takes the rest. The setup margin covers the
# couplings of the rerouted nets, which the analysis has not seen.
set router_drc -
if {$repair} {
  read_crosstalk $folder/crosstalk func $::env(SDC_FILE)
  remove_fillers
  global_route -start_incremental
  size_glitch_drivers [glitch_sizing_lists $folder/crosstalk $folder/glitch]
  size_victim_drivers $folder/crosstalk $::env(ECO_VICTIM_DELTA)
  set glitch_cells [repair_glitch_nets $folder/crosstalk]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
  repair_hold $::env(ECO_HOLD_SLACK_MARGIN)

  # Scan shift has hold paths of its own, through the scan inputs.
  read_crosstalk $folder/crosstalk shift $::env(SHIFT_SDC_FILE)
  repair_hold $::env(ECO_HOLD_SLACK_MARGIN)

  # Setup misses on the crosstalk view, so the hold repair above does not
  # guard the setup that sign-off and the reserved-track bound judge: it is
  # mended without the deltas, with the bus wires at the bound, keeping the
  # hold buffers.
  read_plain $folder/crosstalk func $::env(SDC_FILE)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -skip_buffer_removal
  unset_dont_touch $glitch_cells
  read_crosstalk $folder/crosstalk func $::env(SDC_FILE)
  detailed_placement
  global_route -end_incremental
  set guards [add_pin_guards]
  detailed_route \
    -output_drc         $folder/reports/drc.rpt \
    -droute_end_iter    $::env(DROUTE_END_ITER) \
    -droute_time_limit  $::env(DROUTE_TIME_LIMIT) \
    -verbose 1
  set router_drc [drt::detailed_route_num_drvs]
  remove_pin_guards $guards
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
} else {
  puts "eco: the routed design meets timing and limits, and is kept as it is"
  set channel [open [file dirname $stage_input]/summary.txt]
  set router_drc [lindex [regexp -all -inline {\S+} [lindex [split [string trim [read $channel]] \n] end]] 8]
  close $channel
}

# ---------------------------------------------------------------------------
# Outputs and figures
# ---------------------------------------------------------------------------
save_stage $folder frb
extract_for_timing $folder/frb.spef
write_reports $folder
write_summary $folder eco - $router_drc
