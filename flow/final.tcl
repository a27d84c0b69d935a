# ===========================================================================
# final.tcl : final DEF and netlist from the ECO database
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/7_eco/frb.odb
source flow/load_corners.tcl
set folder $::env(FLOW_BUILD)/final
file mkdir $folder

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# Nothing is extracted in this session, so the DEF keeps the router's
# patches. Fillers and taps have no function and stay out of the netlist.
write_def $folder/frb.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $folder/frb.v
write_verilog -include_pwr_gnd $folder/frb_power.v
write_sdc $folder/frb.sdc
