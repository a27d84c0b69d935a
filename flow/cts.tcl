# ===========================================================================
# cts.tcl : clock tree, post-tree constraints and timing repair
# ===========================================================================

set stage_input $::env(FLOW_BUILD)/4_place/frb.odb
source flow/load_corners.tcl
source flow/summary.tcl
set folder $::env(FLOW_BUILD)/5_cts

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Each macro's clock pin hangs on its own ICG from the SRAM wrapper, and
# the ICG's clock input is an ordinary sink of the one tree from the clk
# pin, so the macros are balanced with the registers and get no tree of
# their own.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf        $::env(CTS_ROOT_BUFFER) \
  -buf_list        $::env(CTS_BUFFERS) \
  -max_slew        $::env(CTS_MAX_SLEW) \
  -max_skew        $::env(CTS_BUILD_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr       $::env(CTS_NDR)
save_stage $folder 1_tree

# The lane SRAMs' and state macros' read clocks come from higher in the tree.
source flow/clock_hoist.tcl
hoist_macro_clock_gates $::env(MACRO_CLOCK_GATES) $::env(MACRO_CLOCK_HOIST) \
  $::env(MACRO_CLOCK_GATE_CELL)

# ---------------------------------------------------------------------------
# Scan chains by clock
# ---------------------------------------------------------------------------
source flow/scan_restitch.tcl
save_stage $folder 2_scan_restitch

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# Port budgets now count from the registers' mean clock arrival, which the
# SDC finds once clock_tree_built is set. The SDC's loads are timed wrongly
# until the parasitics are estimated again after it.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
write_reports $folder/tree

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The coupling-aware aim serves setup only: hold is repaired on the plain
# wires here and on the crosstalk analysis in the ECO.
if {$::env(REPAIR_CROSSTALK_AIM)} {
  source $::env(AIM_HOOK)
  crosstalk_aim_on
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
if {$::env(REPAIR_CROSSTALK_AIM)} { crosstalk_aim_off }
source flow/hold_repair.tcl
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Outputs and figures
# ---------------------------------------------------------------------------
save_stage $folder frb
write_verilog $folder/frb.v
write_sdc $folder/frb.sdc
write_reports $folder
write_summary $folder cts
