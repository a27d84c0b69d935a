# ===========================================================================
# bus_wires.tcl : GPU bus wires on the reserved tracks, Miller SPEFs
# ===========================================================================

set bus_prefix reserved_track_

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------
# The floorplan's obstructions mark the same lines, so a count that differs
# means a database of another floorplan or stride.
proc reserved_tracks {} {
  set layer [$::tech findLayer $::env(RESERVED_LAYER)]
  set die   [$::block getDieArea]
  set lines {}
  set index 0
  foreach x [[$::block findTrackGrid $layer] getGridX] {
    if {$index % $::env(RESERVED_STRIDE) == 0} { lappend lines $x }
    incr index
  }
  if {![llength $lines]} { error "bus wires: no $::env(RESERVED_LAYER) tracks" }
  set obstructed 0
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[lsearch -exact -integer -sorted $lines $centre] >= 0 && [$box dy] == [$die dy]} { incr obstructed }
  }
  if {$obstructed != [llength $lines]} {
    error "bus wires: [llength $lines] reserved tracks but $obstructed full-height obstructions on them"
  }
  return $lines
}

# ---------------------------------------------------------------------------
# Wires as nets of their own
# ---------------------------------------------------------------------------
# Each reserved track gets a full-height wire of minimum width on a net of
# its own. The extractor passes over nets without terminals and counts
# their metal as ground, so each net gets a pin at the south edge.
proc add_bus_wires {lines} {
  set layer [$::tech findLayer $::env(RESERVED_LAYER)]
  set width [$layer getWidth]
  set die   [$::block getDieArea]
  set nets {}
  foreach x $lines {
    set name $::bus_prefix[llength $nets]
    if {[$::block findNet $name] ne "NULL"} { error "bus wires: the database already has a net $name" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x [expr {[$die yMin] + $width / 2}]
    $encoder addPoint $x [expr {[$die yMax] - $width / 2}]
    $encoder end
    set term [odb::dbBTerm_create $net $name]
    $term setIoType INPUT
    set pin [odb::dbBPin_create $term]
    $pin setPlacementStatus FIRM
    odb::dbBox_create $pin $layer [expr {$x - $width / 2}] [$die yMin] \
      [expr {$x + $width / 2}] [expr {[$die yMin] + $width}]
    lappend nets $net
  }
  return $nets
}

proc remove_bus_wires {nets} {
  foreach net $nets {
    foreach term [$net getBTerms] { odb::dbBTerm_destroy $term }
    odb::dbNet_destroy $net
  }
  if {[llength [get_ports -quiet $::bus_prefix*]] || [llength [get_nets -quiet $::bus_prefix*]]} {
    error "bus wires: the timer still sees the bus nets"
  }
}

# ---------------------------------------------------------------------------
# Miller SPEFs
# ---------------------------------------------------------------------------
# One extraction with the bus nets, with couplings kept over all layers
# down to a small threshold, is rewritten into one SPEF a factor: couplings
# to the bus wires go to ground times the factor, and the block's own
# couplings stay as extracted. The bus nets are gone again afterwards.
proc write_miller_spefs {work factors threshold} {
  set nets [add_bus_wires [reserved_tracks]]
  source $::env(EXTRACT_HOOK)
  extract_coupled $::platform/rcx_patterns.rules $threshold
  write_spef $work/with_bus.spef
  remove_bus_wires $nets
  set outputs {}
  set files [dict create]
  foreach factor $factors {
    dict set files $factor $work/factor_$factor.spef
    lappend outputs $factor=$work/factor_$factor.spef
  }
  puts [exec python3 flow/miller_spef.py $work/with_bus.spef "^$::bus_prefix\[0-9\]+\$" [llength $nets] \
    $work/couplings.txt {*}$outputs 2>@stderr]
  file delete $work/with_bus.spef
  return $files
}

# Late paths read the late file and early paths the early one. As in
# read_extracted, the port budgets are read again behind the parasitics.
proc read_miller {late early} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner -max $late
    read_spef -corner $corner -min $early
  }
  read_constraints $::env(SDC_FILE)
}
