# ===========================================================================
# reserved_coupling.tcl : timing with grounded wires on reserved tracks
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(COUPLING_DB)
source flow/load_corners.tcl
source flow/summary.tcl
set report_file $::env(COUPLING_OUT)
set work [file rootname $report_file]
file mkdir $work

proc fail {message} { error "reserved coupling: $message" }

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set track_grid [$block findTrackGrid $reserved_layer]
set wire_width [$reserved_layer getWidth]
set pitch      [$reserved_layer getPitch]
set die        [$block getDieArea]
set track_count [llength [$track_grid getGridX]]
set reserved_x {}
set index 0
foreach x [$track_grid getGridX] {
  if {$index % $::env(RESERVED_STRIDE) == 0} { lappend reserved_x $x }
  incr index
}
if {![llength $reserved_x]} { fail "no $::env(RESERVED_LAYER) tracks in $stage_input" }

# The floorplan's obstructions mark the same lines, so a count that differs
# means a database of another floorplan or stride.
set obstructed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved_layer} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lsearch -exact -integer -sorted $reserved_x $centre] >= 0 && [$box dy] == [$die dy]} { incr obstructed }
}
if {$obstructed != [llength $reserved_x]} {
  fail "[llength $reserved_x] reserved tracks but $obstructed full-height obstructions on them"
}

# ---------------------------------------------------------------------------
# Nets beside the reserved tracks
# ---------------------------------------------------------------------------
# A net lies beside a reserved track when one of its segments on the layer
# has its centre within one pitch of the track. A segment on the track itself
# would short to the added wire and stops the check.
proc nearest_reserved {x} {
  set position [lsearch -integer -sorted -bisect $::reserved_x $x]
  set best {}
  foreach candidate [lrange $::reserved_x [expr {max($position, 0)}] [expr {$position + 1}]] {
    if {$best eq {} || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
  }
  return $best
}

set beside {}
set layer_nets 0
set clock_nets {}
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set on_layer 0
  set near 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $reserved_layer} continue
    set on_layer 1
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set track [nearest_reserved $x]
    if {[$shape xMin] < $track + $wire_width / 2 && [$shape xMax] > $track - $wire_width / 2} {
      fail "[$net getName] has a wire on the reserved track at [expr {$track / double($dbu)}] um"
    }
    if {abs($x - $track) <= $pitch} { set near 1 }
  }
  incr layer_nets $on_layer
  if {$near} { lappend beside [$net getName] }
}
if {![llength $beside]} { fail "no $::env(RESERVED_LAYER) net lies beside a reserved track" }

# ---------------------------------------------------------------------------
# Figures of one extraction
# ---------------------------------------------------------------------------
# Wire capacitance is the same at both corners, which read one SPEF, so it
# is taken at the first.
proc wire_capacitances {} {
  set scene [sta::find_scene [lindex $::env(CORNERS) 0]]
  set caps [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set timed [sta::find_net [$net getName]]
    if {$timed eq "NULL" || $timed eq ""} { fail "the timer has no net [$net getName]" }
    dict set caps [$net getName] [expr {1e15 * [$timed wire_capacitance $scene max]}]
  }
  return $caps
}

proc timing_figures {tag} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures setup,$corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    dict set figures hold,$corner  [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    dict set figures setup_ends,$corner [violations max $corner $::work/setup_ends_${tag}_$corner.rpt]
    dict set figures hold_ends,$corner  [violations min $corner $::work/hold_ends_${tag}_$corner.rpt]
  }
  report_checks -path_delay max -scene [lindex $::env(CORNERS) 0] -fields {cap slew} -digits 1 \
    > $::work/setup_path_$tag.rpt
  return $figures
}

# ---------------------------------------------------------------------------
# Extraction without the wires
# ---------------------------------------------------------------------------
extract_for_timing $work/without.spef
set timing(without) [timing_figures without]
set caps(without)   [wire_capacitances]

# ---------------------------------------------------------------------------
# Grounded wires on the reserved tracks
# ---------------------------------------------------------------------------
# The wires join the ground net as stripes of this session only. The
# extraction counts a signal net's coupling to a supply net as capacitance
# to ground, as it does for a separate net without pins.
set ground {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "GROUND"} { lappend ground $net }
}
if {[llength $ground] != 1} { fail "[llength $ground] ground nets, one expected" }
set ground [lindex $ground 0]
set stripes [odb::dbSWire_create $ground ROUTED]
foreach x $reserved_x {
  odb::dbSBox_create $stripes $reserved_layer [expr {$x - $wire_width / 2}] [$die yMin] \
    [expr {$x + $wire_width / 2}] [$die yMax] STRIPE
}

# ---------------------------------------------------------------------------
# Extraction with the wires
# ---------------------------------------------------------------------------
extract_for_timing $work/with.spef
set timing(with) [timing_figures with]
set caps(with)   [wire_capacitances]

# ---------------------------------------------------------------------------
# Capacitance change by group
# ---------------------------------------------------------------------------
set beside_set [dict create]
foreach name $beside { dict set beside_set $name 1 }
set clock_set [dict create]
foreach name $clock_nets { dict set clock_set $name 1 }
foreach group {beside clock other} {
  set total($group,without) 0.0
  set total($group,with)    0.0
  set count($group)         0
  set grown($group)         0
}
set changes {}
dict for {name before} $caps(without) {
  set after [dict get $caps(with) $name]
  if {[dict exists $beside_set $name]} {
    set group beside
    lappend changes [list $name $before $after [expr {$after - $before}]]
  } elseif {[dict exists $clock_set $name]} {
    set group clock
  } else {
    set group other
  }
  set total($group,without) [expr {$total($group,without) + $before}]
  set total($group,with)    [expr {$total($group,with) + $after}]
  incr count($group)
  if {$after > $before + 1e-6} { incr grown($group) }
}
if {$total(beside,with) <= $total(beside,without)} {
  fail "the added wires left the capacitance of the nets beside them unchanged"
}
set changes [lsort -real -decreasing -index 3 $changes]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Timing with grounded wires on the reserved $::env(RESERVED_LAYER) tracks"
lappend lines ""
lappend lines [format "%-26s %s" database $stage_input]
lappend lines [format "%-26s %s" "extraction rules" $platform/rcx_patterns.rules]
lappend lines [format "%-26s %d of %d %s tracks, indices 0, %d, %d ... from the west edge" "reserved tracks" \
  [llength $reserved_x] $track_count $::env(RESERVED_LAYER) $::env(RESERVED_STRIDE) [expr {2 * $::env(RESERVED_STRIDE)}]]
lappend lines [format "%-26s %.3f um wide, %.3f um long, on net %s" "added wires" \
  [expr {$wire_width / double($dbu)}] [expr {[$die dy] / double($dbu)}] [$ground getName]]
lappend lines [format "%-26s %d nets on %s, %d of them beside a reserved track" "routed nets" \
  $layer_nets $::env(RESERVED_LAYER) [llength $beside]]
lappend lines ""
lappend lines [format "%-30s %-6s %10s %10s %10s" figure corner without with change]
foreach corner $::env(CORNERS) {
  set process $::env(CORNER_PROCESS_$corner)
  foreach {key title} {setup "worst setup slack (ps)" setup_ends "setup violating endpoints" \
                       hold "worst hold slack (ps)" hold_ends "hold violating endpoints"} {
    set before [dict get $timing(without) $key,$corner]
    set after  [dict get $timing(with) $key,$corner]
    if {[string match *_ends $key]} {
      lappend lines [format "%-30s %-6s %10d %10d %+10d" $title $process $before $after [expr {$after - $before}]]
    } else {
      lappend lines [format "%-30s %-6s %10.1f %10.1f %+10.1f" $title $process $before $after [expr {$after - $before}]]
    }
  }
}
lappend lines ""
lappend lines [format "%-30s %6s %6s %12s %12s %10s" "wire capacitance (fF)" nets grown without with change]
foreach {group title} {beside "nets beside reserved tracks" clock "clock nets" other "other nets"} {
  lappend lines [format "%-30s %6d %6d %12.1f %12.1f %+10.1f" $title $count($group) $grown($group) \
    $total($group,without) $total($group,with) [expr {$total($group,with) - $total($group,without)}]]
}
lappend lines ""
lappend lines [format "%-48s %10s %10s %10s %8s" "largest changes beside reserved tracks (fF)" without with change share]
foreach change [lrange $changes 0 9] {
  lassign $change name before after delta
  lappend lines [format "%-48s %10.3f %10.3f %+10.3f %7.1f%%" $name $before $after $delta [expr {100 * $delta / $before}]]
}

set misses 0
foreach corner $::env(CORNERS) {
  incr misses [dict get $timing(with) setup_ends,$corner]
  incr misses [dict get $timing(with) hold_ends,$corner]
}
lappend lines ""
if {$misses} {
  lappend lines "result: $misses violating endpoints with the wires, setup and hold not closed"
} else {
  lappend lines "result: setup and hold closed at every corner with the wires"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$misses} { fail "$misses violating endpoints with grounded wires on the reserved tracks" }
