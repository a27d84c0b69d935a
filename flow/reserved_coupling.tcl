# ===========================================================================
# reserved_coupling.tcl : Miller-factor timing of the reserved-track buses
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(COUPLING_DB)
source flow/load_corners.tcl
source flow/summary.tcl
source flow/bus_wires.tcl
set report_file $::env(COUPLING_OUT)
set work [file rootname $report_file]
file mkdir $work

proc fail {message} { error "reserved coupling: $message" }

set factors [lsort -real -unique $::env(COUPLING_FACTORS)]
set early_factor [lindex $factors 0]
set late_factor  [lindex $factors end]
set setup_corner [lindex $::env(CORNERS) 0]

# ---------------------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------------------
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set wire_width  [$reserved_layer getWidth]
set die         [$block getDieArea]
set track_count [llength [[$block findTrackGrid $reserved_layer] getGridX]]
set reserved_x  [reserved_tracks]

# ---------------------------------------------------------------------------
# Block wires on the reserved tracks
# ---------------------------------------------------------------------------
# A block wire on a reserved track would short to the bus wire laid there,
# so it stops the run.
proc nearest_reserved {x} {
  set position [lsearch -integer -sorted -bisect $::reserved_x $x]
  set best {}
  foreach candidate [lrange $::reserved_x [expr {max($position, 0)}] [expr {$position + 1}]] {
    if {$best eq {} || abs($candidate - $x) < abs($best - $x)} { set best $candidate }
  }
  return $best
}

set layer_nets 0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set on_layer 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shape getTechLayer] ne $reserved_layer} continue
    set on_layer 1
    set track [nearest_reserved [expr {([$shape xMin] + [$shape xMax]) / 2}]]
    if {[$shape xMin] < $track + $wire_width / 2 && [$shape xMax] > $track - $wire_width / 2} {
      fail "[$net getName] has a wire on the reserved track at [expr {$track / double($dbu)}] um"
    }
  }
  incr layer_nets $on_layer
}

# ---------------------------------------------------------------------------
# Timing figures
# ---------------------------------------------------------------------------
proc timing_figures {tag} {
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      dict set figures $check,$corner [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      dict set figures ${check}_tns,$corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      dict set figures ${check}_ends,$corner [violations $side $corner $::work/${check}_ends_${tag}_$corner.rpt]
    }
  }
  report_checks -path_delay max -scene $::setup_corner -fields {cap slew} -digits 1 > $::work/setup_path_$tag.rpt
  report_checks -path_delay min -scene [lindex $::env(CORNERS) end] -fields {cap slew} -digits 1 \
    > $::work/hold_path_$tag.rpt
  return $figures
}

# ---------------------------------------------------------------------------
# Block alone
# ---------------------------------------------------------------------------
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $work/block.spef
read_miller $work/block.spef $work/block.spef
set timing(block) [timing_figures block]

# ---------------------------------------------------------------------------
# Miller factors
# ---------------------------------------------------------------------------
set spef [write_miller_spefs $work $factors $::env(COUPLING_THRESHOLD)]

set summary [dict create]
set coupled {}
set channel [open $work/couplings.txt]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "net"} {
    lappend coupled [lrange $line 1 end]
    dict set coupling_of [lindex $line 1] [lrange $line 2 end]
  } elseif {[llength $line] == 2} {
    dict set summary {*}$line
  } else {
    fail "unparsed line '$line' in $work/couplings.txt"
  }
}
close $channel
foreach key {bus_nets bus_capacitance block_nets coupled_nets bus_coupling block_coupling ground} {
  if {![dict exists $summary $key]} { fail "no $key in $work/couplings.txt" }
}

# ---------------------------------------------------------------------------
# Timing at each factor
# ---------------------------------------------------------------------------
foreach factor $factors {
  read_miller [dict get $spef $factor] [dict get $spef $factor]
  set timing($factor) [timing_figures factor_$factor]
}

# Slack through the nets most coupled to the bus, at the late factor.
set worst_nets {}
foreach entry [lrange $coupled 0 9] {
  lassign $entry name total bus wires
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} { fail "the timer has no net $name" }
  set slack -
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e9 && ($slack eq "-" || $pin_slack < $slack)} {
      set slack [format %.1f $pin_slack]
    }
  }
  lappend worst_nets [list $name $total $bus $wires $slack]
}

# Nets of the worst setup path that couple to the bus wires.
set path_nets {}
set worst_end [lindex [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 1] 0]
foreach point [get_property $worst_end points] {
  set pin [get_property $point pin]
  if {[get_property $pin direction] ne "output"} continue
  set name [get_full_name [get_nets -of_objects $pin]]
  if {[dict exists $coupling_of $name]} {
    lappend path_nets [list $name {*}[dict get $coupling_of $name] [get_full_name $pin]]
  }
}

# The bound: late paths at the largest factor, early paths at the smallest.
read_miller [dict get $spef $late_factor] [dict get $spef $early_factor]
set timing(bound) [timing_figures bound]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lines {}
lappend lines "Miller-factor timing of the bus wires on the reserved $::env(RESERVED_LAYER) tracks"
lappend lines ""
lappend lines [format "%-26s %s" database $stage_input]
lappend lines [format "%-26s %s" "extraction rules" $rules]
lappend lines [format "%-26s %s fF, over all layers" "coupling threshold" $::env(COUPLING_THRESHOLD)]
lappend lines [format "%-26s %d of %d %s tracks, indices 0, %d, %d ... from the west edge" "reserved tracks" \
  [llength $reserved_x] $track_count $::env(RESERVED_LAYER) $::env(RESERVED_STRIDE) [expr {2 * $::env(RESERVED_STRIDE)}]]
lappend lines [format "%-26s %d nets, %.3f um wide, %.3f um long, %.1f fF in all" "bus wires" \
  [dict get $summary bus_nets] [expr {$wire_width / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [dict get $summary bus_capacitance]]
lappend lines [format "%-26s %d nets, %d of them on %s" "block nets" \
  [dict get $summary block_nets] $layer_nets $::env(RESERVED_LAYER)]
lappend lines ""

lappend lines [format "%-40s %8s %12s" "capacitance of the block nets" nets fF]
lappend lines [format "%-40s %8d %12.1f" "to ground" [dict get $summary block_nets] [dict get $summary ground]]
lappend lines [format "%-40s %8s %12.1f" "coupling between block nets" - [dict get $summary block_coupling]]
lappend lines [format "%-40s %8d %12.1f" "coupling to bus wires" [dict get $summary coupled_nets] \
  [dict get $summary bus_coupling]]
lappend lines ""

lappend lines "Late paths read the late factor and early paths the early one. Slack in ps."
lappend lines [format "%-14s %5s %5s %-6s %9s %10s %6s %9s %10s %6s" \
  extraction late early corner setup_wns setup_tns ends hold_wns hold_tns ends]
foreach {tag late early} [list block - - {*}[concat {*}[lmap factor $factors {list $factor $factor $factor}]] \
                              bound $late_factor $early_factor] {
  set title [expr {$tag eq "block" ? "block alone" : ($tag eq "bound" ? "Miller bound" : "factor $tag")}]
  foreach corner $::env(CORNERS) {
    set figures $timing($tag)
    lappend lines [format "%-14s %5s %5s %-6s %9.1f %10.1f %6d %9.1f %10.1f %6d" $title $late $early \
      $::env(CORNER_PROCESS_$corner) [dict get $figures setup,$corner] [dict get $figures setup_tns,$corner] \
      [dict get $figures setup_ends,$corner] [dict get $figures hold,$corner] [dict get $figures hold_tns,$corner] \
      [dict get $figures hold_ends,$corner]]
  }
}
lappend lines ""

lappend lines "Nets with the largest coupling to the bus wires, with setup slack at factor $late_factor (- where untimed)."
lappend lines [format "%-44s %9s %9s %7s %6s %9s" net wire_fF bus_fF share wires slack_ps]
foreach entry $worst_nets {
  lassign $entry name total bus wires slack
  lappend lines [format "%-44s %9.3f %9.3f %6.1f%% %6d %9s" $name $total $bus [expr {100 * $bus / $total}] $wires $slack]
}
lappend lines ""

lappend lines "Nets of the worst setup path at factor $late_factor that couple to the bus wires."
lappend lines [format "%-44s %9s %9s %7s %6s  %s" net wire_fF bus_fF share wires driver]
foreach entry $path_nets {
  lassign $entry name total bus wires driver
  lappend lines [format "%-44s %9.3f %9.3f %6.1f%% %6d  %s" $name $total $bus [expr {100 * $bus / $total}] $wires $driver]
}
lappend lines ""

set setup_slack [dict get $timing($late_factor) setup,$setup_corner]
set bound_setup [dict get $timing(bound) setup,$setup_corner]
set setup_process $::env(CORNER_PROCESS_$setup_corner)
if {$setup_slack < 0 || $bound_setup < 0} {
  set result "setup misses at $setup_process at Miller factor $late_factor"
} else {
  set result "setup closes at $setup_process at Miller factor $late_factor"
}
lappend lines [format "result: %s (%.1f ps, %.1f ps with early paths at factor %s)" \
  $result $setup_slack $bound_setup $early_factor]

# Hold is reported and not judged: the block's own extraction, which the
# sign-off times, stands for factor 0.
set hold_corner [lindex $::env(CORNERS) end]
lappend lines [format "hold, not judged here: %.1f ps at %s at factor %s, %.1f ps with late paths at factor %s" \
  [dict get $timing($early_factor) hold,$hold_corner] $::env(CORNER_PROCESS_$hold_corner) $early_factor \
  [dict get $timing(bound) hold,$hold_corner] $late_factor]
lappend lines ""
lappend lines "Worst setup path at $setup_process, factor $late_factor"
set channel [open $work/setup_path_factor_$late_factor.rpt]
lappend lines [string trimright [read $channel]]
close $channel

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# Only the late factor's file is kept, for the bus report.
foreach file [concat $work/block.spef [lmap factor [lrange $factors 0 end-1] {dict get $spef $factor}]] {
  file delete $file
}
if {[string match "setup misses*" $result]} { fail $result }
