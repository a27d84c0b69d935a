# ===========================================================================
# extract.tcl : coupled extraction of the final layout
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(XTALK_DB)
source flow/load_corners.tcl
source flow/bus_wires.tcl
source $::env(EXTRACT_HOOK)

# The GPU's wires on the reserved tracks are laid as nets of their own, so
# that their couplings to the block are extracted, and taken out again.
set nets [add_bus_wires [reserved_tracks]]
extract_coupled $platform/rcx_patterns.rules $::env(XTALK_COUPLING_THRESHOLD)
write_spef $::env(XTALK_SPEF)
remove_bus_wires $nets
puts "crosstalk extraction: [llength $nets] bus wires, threshold $::env(XTALK_COUPLING_THRESHOLD) fF"
