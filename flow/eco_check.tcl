# ===========================================================================
# eco_check.tcl : extracted timing and limits of the routed design
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/6_route/frb.odb
source flow/load_corners.tcl
source flow/summary.tcl
set folder $::env(FLOW_BUILD)/7_eco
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
# Repair decision
# ---------------------------------------------------------------------------
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Hold is repaired up to the ECO's margin, which covers the few ps by which
# sign-off's own extraction reads hold at the ports worse than the flow's.
set hold_margin [expr {1e-12 * $::env(ECO_HOLD_SLACK_MARGIN)}]
set repair [expr {$setup_slack < 0 || $hold_slack < $hold_margin || $limits > 0}]
puts "eco: setup [format %.1f [expr {1e12 * $setup_slack}]] ps, hold [format %.1f [expr {1e12 * $hold_slack}]] ps, $limits slew and load violations, repair $repair"
set channel [open $folder/repair.txt w]
puts $channel $repair
close $channel
