# ===========================================================================
# crosstalk_aim.tcl : the layout tool's own crosstalk timing
# ===========================================================================

# set_signoff_aim -coupling N times every coupling at N times its value, the
# block's own ones too, so it is a blanket Miller factor and not a bound on
# chosen aggressors. Its other terms are set apart, and the run saves
# nothing.
set ::clock_tree_built 1
set stage_input $::env(COUPLING_DB)
source flow/load_corners.tcl
source flow/bus_wires.tcl
set report_file $::env(CROSSTALK_AIM_OUT)
set work [file rootname $report_file]
file mkdir $work
set lines {}

proc figures {title} {
  set slow [sta::find_scene [lindex $::env(CORNERS) 0]]
  set fast [sta::find_scene [lindex $::env(CORNERS) end]]
  lappend ::lines [format "%-44s %10.1f %12.1f %10.1f %12.1f" $title \
    [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]
}

proc aim {factor} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -coupling $factor
  set_signoff_parts -fitted_terms 0
}

proc aim_off {} {
  set_signoff_aim -off
  set_signoff_parts -reset
}

lappend lines "Crosstalk timing of the layout tool, set_signoff_aim -coupling, on $stage_input"
lappend lines ""
lappend lines [format "%-44s %10s %12s %10s %12s" case setup_SS_ps setup_tns_ps hold_FF_ps hold_tns_ps]

# ---------------------------------------------------------------------------
# Block alone
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/block.spef
read_extracted $work/block.spef
figures "block alone, plain timer"
aim 2
figures "block alone, every coupling at 2"
aim_off

# ---------------------------------------------------------------------------
# Bus wires as switching ports
# ---------------------------------------------------------------------------
# The bus nets keep their south pins as inputs that may switch anywhere in
# the cycle, so the tool can take them as aggressors.
set nets [add_bus_wires [reserved_tracks]]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/with_bus.spef
read_extracted $work/with_bus.spef
set bus_ports [get_ports $bus_prefix*]
if {[llength $bus_ports] != [llength $nets]} { error "crosstalk aim: [llength $bus_ports] bus ports for [llength $nets] nets" }
set_input_delay -clock clk -max [get_property [get_clocks clk] period] $bus_ports
set_input_delay -clock clk -min 0 $bus_ports
figures "bus wires switching, plain timer"
aim 2
figures "bus wires switching, every coupling at 2"
aim_off
remove_bus_wires $nets

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
file delete $work/block.spef $work/with_bus.spef
