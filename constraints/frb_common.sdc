# ===========================================================================
# frb_common.sdc : drivers, loads and derates of every mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only: their corner factors are derived from
# the kit's cells by constraints/macro_factors.py (specification, timing budget).
source [file join [file dirname [info script]] frb_macros.sdc]
