# ===========================================================================
# extraction.tcl : extraction with couplings kept by pairs of nets
# ===========================================================================

# Couplings are listed by pairs of nets over all layers, down to the
# threshold in fF; smaller ones go to ground.
proc extract_coupled {rules threshold} {
  extract_parasitics -ext_model_file $rules -coupling_threshold $threshold -pairs
}
