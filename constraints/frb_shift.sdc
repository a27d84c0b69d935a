# ===========================================================================
# frb_shift.sdc : scan shift mode of frb at 200 MHz
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# The chains shift in this mode, so each flop is timed from its scan input
# and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] frb_common.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max 1500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 1500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
