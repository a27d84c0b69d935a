# ===========================================================================
# frb_func.sdc : functional mode of frb at 1.0667 GHz
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is off in this mode, so scan muxes and the test enables of the
# clock gates are timed on their functional inputs only.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] frb_common.sdc]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# primitive port, west edge
set prim_inputs [get_ports {prim_valid prim_data*}]
set_input_delay  {*}$outside -max 375 $prim_inputs
set_input_delay  {*}$outside -min 0   $prim_inputs
set_output_delay {*}$outside -max 420 [get_ports prim_ready]
set_output_delay {*}$outside -min 0   [get_ports prim_ready]

# chunk port, east edge
set chunk_outputs [get_ports {chunk_valid chunk_data*}]
set_output_delay {*}$outside -max 470 $chunk_outputs
set_output_delay {*}$outside -min 0   $chunk_outputs
set_input_delay  {*}$outside -max 470 [get_ports chunk_ready]
set_input_delay  {*}$outside -min 0   [get_ports chunk_ready]

# reset and scan pins, south edge
set south_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -max 375 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 375 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
