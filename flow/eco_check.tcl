# ===========================================================================
# eco_check.tcl : extracted timing and limits of the routed design
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_INPUT)
source flow/load_corners.tcl
source flow/summary.tcl
source flow/bus_wires.tcl
source flow/crosstalk_parasitics.tcl
set folder $::env(ECO_FOLDER)
file mkdir $folder/reports

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# Extraction drops the router's patches from this session's copy, so this
# session writes parasitics and figures and saves no database.
extract_for_timing $folder/routed.spef
write_reports $folder/before
write_summary $folder/before routed

# ---------------------------------------------------------------------------
# Crosstalk
# ---------------------------------------------------------------------------
# The crosstalk analysis has run on this database in both modes at SS and
# FF. Late paths read its late parasitics and early paths its early ones,
# which hold the GPU's bus wires at the Miller bound too. The repair is
# judged on them, as the final check judges the layout: the functional mode
# here, and hold in scan shift below.
read_crosstalk $folder/crosstalk shift $::env(SHIFT_SDC_FILE)
set shift_hold [sta::worst_slack_cmd min]
read_crosstalk $folder/crosstalk func $::env(SDC_FILE)
write_reports $folder/crosstalk
write_summary $folder/crosstalk crosstalk

# ---------------------------------------------------------------------------
# Repair decision
# ---------------------------------------------------------------------------
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Hold is repaired up to the ECO's margin, which covers the few ps by which
# sign-off's own extraction reads hold at the ports worse than the flow's.
set hold_margin [expr {1e-12 * $::env(ECO_HOLD_SLACK_MARGIN)}]
set setup_margin [expr {1e-12 * $::env(ECO_SETUP_SLACK_MARGIN)}]
set glitch_nets 0
foreach file [glob -nocomplain $folder/crosstalk/*/glitch_nets.tsv] {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { incr glitch_nets [llength [split $text \n]] }
}
set repair [expr {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $shift_hold < $hold_margin \
  || $limits > 0 || $glitch_nets > 0}]
puts "eco: setup [format %.1f [expr {1e12 * $setup_slack}]] ps, hold [format %.1f [expr {1e12 * $hold_slack}]] ps,\
  shift hold [format %.1f [expr {1e12 * $shift_hold}]] ps, $limits slew and load violations,\
  $glitch_nets glitches, repair $repair"
set channel [open $folder/repair.txt w]
puts $channel $repair
close $channel
