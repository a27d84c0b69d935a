# ===========================================================================
# eco_check.tcl : extracted timing and limits of the routed design
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/6_route/frb.odb
source flow/load_corners.tcl
source flow/summary.tcl
source flow/bus_wires.tcl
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
# Miller bound of the bus wires
# ---------------------------------------------------------------------------
# The GPU's buses on the reserved tracks can switch against the block's M7
# nets, so late paths read their couplings to the bus wires at the Miller
# factor and early paths at 0. The repair is judged on that bound, the one
# that the reserved-coupling check times again at the end.
file mkdir $folder/miller
set miller [write_miller_spefs $folder/miller [list 0 $::env(ECO_MILLER_FACTOR)] $::env(COUPLING_THRESHOLD)]
read_miller [dict get $miller $::env(ECO_MILLER_FACTOR)] [dict get $miller 0]
write_reports $folder/bound
write_summary $folder/bound bound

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
set repair [expr {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $limits > 0}]
puts "eco: setup [format %.1f [expr {1e12 * $setup_slack}]] ps, hold [format %.1f [expr {1e12 * $hold_slack}]] ps, $limits slew and load violations, repair $repair"
set channel [open $folder/repair.txt w]
puts $channel $repair
close $channel
