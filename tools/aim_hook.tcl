# ===========================================================================
# aim_hook.tcl : coupling-aware timing for the layout's repairs
# ===========================================================================

# Repairs see every coupling at twice its value where windows meet, and the
# aim's other terms are set apart. It is kept in the database, so it is
# taken off before a stage saves.
proc crosstalk_aim_on {} {
  set_signoff_aim -share 1 -early 1 -stacks 0 -coupling 2
  set_signoff_parts -fitted_terms 0
}

proc crosstalk_aim_off {} {
  set_signoff_aim -off
  set_signoff_parts -reset
}
