# ===========================================================================
# hold_repair.tcl : hold repair with delay cells at the capture pins
# ===========================================================================

# DONT_USE_CELLS keeps every *xp* cell out of the design, since the
# fractional drives are too weak for data paths. The kit's delay cells
# (HB1xp67 to HB4xp67) match that pattern too, and one of them does the work
# of a chain of two or three buffers, so hold repair alone gets them back.
proc hold_instances {} {
  set names [dict create]
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]]} { dict set names [$inst getName] 1 }
  }
  return $names
}

proc single_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  return [lindex $loads 0]
}

# A new hold cell whose chain ends at one pin is moved beside that pin, so
# that a long wire stays driven by its own driver and the capture pin sees a
# short stub. A cell that drives several pins stays where the repair put it.
proc move_hold_cells {before} {
  set moved 0
  set new 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $before $name]} continue
    incr new
    set load [single_load [[$inst findITerm Y] getNet]]
    while {$load ne "" && [string match hold* [[$load getInst] getName]]} {
      set load [single_load [[[$load getInst] findITerm Y] getNet]]
    }
    if {$load eq ""} continue
    set box [$load getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr moved
  }
  puts "hold: $new new hold cells, $moved moved beside the pin that their chain ends at"
}

# Ends that already meet the margin get nothing more, since by default the
# repair keeps slack in hand on wires that it takes a little worse.
#
# The repair also sizes cells that stand on hold paths down to delay cells,
# and puts delay cells on nets with several pins. A delay cell has the drive
# of a fractional buffer: one that took over a port buffer or a repeater, or
# that drives the spread pins of a memory bus, slows its edges past the slew
# limit and leaves its wire open to large crosstalk deltas. Such a cell gets
# its own master back, or a BUFx2 if the repair inserted it, and is held
# while the repair runs again.
proc weak_delay_cells {masters before} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match HB* [[$inst getMaster] getName]]} continue
    if {[string match hold* $name] && ![dict exists $before $name]} {
      if {[single_load [[$inst findITerm Y] getNet]] ne ""} continue
      $inst swapMaster [[ord::get_db] findMaster $::env(HOLD_SHARED_CELL)]
    } elseif {[dict exists $masters $name] && ![string match HB* [[dict get $masters $name] getName]]} {
      $inst swapMaster [dict get $masters $name]
    } else {
      continue
    }
    lappend held $name
  }
  return $held
}

proc repair_hold {margin} {
  set before [hold_instances]
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set held {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set weak [weak_delay_cells $masters $before]
    if {[llength $weak] == 0} break
    puts "hold: pass $pass, [llength $weak] delay cells on shared or long nets replaced"
    set held [concat $held $weak]
    set_dont_touch [get_cells $held]
    repair_timing -hold -hold_margin $margin -hold_missed_only
  }
  if {[llength $held]} { unset_dont_touch [get_cells $held] }
  set weak [weak_delay_cells $masters $before]
  if {[llength $weak]} { puts "hold: [llength $weak] delay cells on shared or long nets replaced after the last pass" }
  set_dont_use $::env(DONT_USE_CELLS)
  move_hold_cells $before
}
