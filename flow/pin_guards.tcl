# ===========================================================================
# pin_guards.tcl : M5 guards over the macros' pin edges
# ===========================================================================

# The macros' M4 pins are 24 nm wide, and M4 supply bars start 48 nm inside
# the edge. A via from M5 onto a pin whose M5 track falls inside the edge
# reaches those bars, which left about 2,000 markers at the macros of the
# east banks. A thin M5 obstruction along each pin edge makes the router
# enter the pins on M4 from outside and climb beyond the edge; the guards
# are taken away again once the route is done.
proc add_pin_guards {} {
  set layer [$::tech findLayer $::env(PIN_GUARD_LAYER)]
  set inner [expr {round($::env(PIN_GUARD_INNER) * $::dbu)}]
  set outer [expr {round($::env(PIN_GUARD_OUTER) * $::dbu)}]
  set guards {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set pin [$iterm getBBox]
      if {[$pin xMin] == [$box xMin]} { incr west }
      if {[$pin xMax] == [$box xMax]} { incr east }
    }
    if {$west} {
      lappend guards [odb::dbObstruction_create $::block $layer \
        [expr {[$box xMin] - $outer}] [$box yMin] [expr {[$box xMin] + $inner}] [$box yMax]]
    }
    if {$east} {
      lappend guards [odb::dbObstruction_create $::block $layer \
        [expr {[$box xMax] - $inner}] [$box yMin] [expr {[$box xMax] + $outer}] [$box yMax]]
    }
  }
  puts "guards: [llength $guards] on $::env(PIN_GUARD_LAYER) along the macros' pin edges"
  return $guards
}

proc remove_pin_guards {guards} {
  foreach guard $guards { odb::dbObstruction_destroy $guard }
}
