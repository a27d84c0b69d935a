# ===========================================================================
# check_constraints.tcl : constraint coverage of the placed design
# ===========================================================================

set ::stage_input $::env(CHECK_DB)
source flow/load.tcl

# ---------------------------------------------------------------------------
# Every mode's constraints on the placed netlist
# ---------------------------------------------------------------------------
# The log is searched afterwards for objects that a constraint names and the
# design lacks (STA warnings "not found"), and for the findings below.
foreach sdc $::env(CHECK_SDC) {
  puts "=== mode $sdc"
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock
}
puts "=== checked"
