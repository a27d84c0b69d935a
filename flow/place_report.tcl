# ===========================================================================
# place_report.tcl : timing, congestion and drop of the placed design
# ===========================================================================

set stage_input $::env(FLOW_BUILD)/4_place/frb.odb
source flow/load.tcl
set reports $::env(FLOW_BUILD)/4_place/reports
file mkdir $reports

# ---------------------------------------------------------------------------
# Setup at SS
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
with_output_to_variable summary {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_design_area
}
puts $summary

# ---------------------------------------------------------------------------
# Congestion
# ---------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Static drop
# ---------------------------------------------------------------------------
# The flow's estimate at SS, fed over the whole M9 straps like the block pins;
# the platform gives M8 and M9 no resistance, so the extraction rules'
# values are set here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[info exists ::env(MACRO_POWER_$master_name)]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER_$master_name)
  }
}
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -source_type FULL -voltage_file $reports/ir_$net_name.csv
}
