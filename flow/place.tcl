# ===========================================================================
# place.tcl : scan swap, global placement, chains and legal placement
# ===========================================================================

set stage_input $::env(FLOW_BUILD)/3_pdn/frb.odb
source flow/load.tcl
set folder $::env(FLOW_BUILD)/4_place

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source flow/scan_swap.tcl
save_stage $folder 1_scan_swap

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)}      { lappend placement_options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_options -routability_driven }
global_placement {*}$placement_options
save_stage $folder 2_global_place

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source flow/scan_stitch.tcl
global_connect
save_stage $folder 3_scan_stitch

# ---------------------------------------------------------------------------
# Port buffers, repair and legal placement
# ---------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
source flow/spares.tcl
check_placement
global_connect
save_stage $folder frb
write_verilog $folder/frb.v
