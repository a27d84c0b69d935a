# ===========================================================================
# vt_check.tcl : margins and hold of the swapped cells, timed anew
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(VT_CHECK_DB)
source flow/load_corners.tcl
source flow/vt_timing.tcl
load_modes $::env(VT_CHECK_SPEF)

# ---------------------------------------------------------------------------
# Swapped cells
# ---------------------------------------------------------------------------
set misses {}
set swapped 0
set under {}
foreach row [read_table $::env(VT_CHECK_CELLS)] {
  if {[dict get $row result] ne "swapped"} continue
  incr swapped
  set name [dict get $row instance]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { lappend misses "no instance $name"; continue }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $row master] || ![string match *_ASAP7_75t_L $master]} {
    lappend misses "$name is $master, listed as [dict get $row master]"
    continue
  }
  set slack [through_slack $inst max]
  set margin [dict get $row margin_ps]
  if {$slack < $margin - 0.001} { lappend under [format "%s %s slack %.1f ps, margin %.1f ps" $name $master $slack $margin] }
}
if {!$swapped} { lappend misses "no swapped cell in $::env(VT_CHECK_CELLS)" }

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
set watch [dict create]
foreach row [read_table $::env(VT_CHECK_HOLD) 1] {
  dict set watch "[dict get $row scene]|[dict get $row endpoint]" [dict get $row slack_ps]
}
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
set worse [hold_regressions $watch $hold_margin]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && [[$inst getMaster] getType] eq "CORE"} { incr slvt }
}
foreach line [concat $misses [lrange $under 0 9] [lrange $worse 0 9]] { puts "  $line" }
if {[llength $misses] || [llength $under] || [llength $worse]} {
  puts "vt check: FAIL [llength $under] of $swapped swapped cells on paths under their margin,\
    [llength $worse] endpoints worse in hold under $hold_margin ps, [llength $misses] other misses"
  exit 1
}
puts "vt check: PASS $swapped swapped cells at or above their margins in [llength [sta::scenes]] scenes,\
  no endpoint worse in hold under $hold_margin ps, $slvt SLVT cells left"
