# ===========================================================================
# vt_timing.tcl : two-mode timing and margins for the Vt recovery
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
proc corner_libraries {corner} {
  set process $::env(CORNER_PROCESS_$corner)
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
    lappend files [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
  }
  lappend files $::platform/lib/NLDM/fakeram_256x64.lib $::platform/lib/NLDM/fakeregfile_128x64.lib
  return $files
}

# The first mode that a session names takes the place of the default one
# and drops its constraints, so the functional mode is named before its
# constraints are read again behind the parasitics. Scan shift then gets a
# scene at each corner on the same extraction.
proc load_modes {spef} {
  set_mode func
  read_extracted $spef
  read_spef -name extracted $spef
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] -spef extracted
  }
  set_mode func
  set names [lmap scene [sta::scenes] { $scene name }]
  if {[llength $names] != 2 * [llength $::env(CORNERS)]} { error "vt: scenes $names, not two modes at each corner" }
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
proc lvt_twin {master} {
  return [[ord::get_db] findMaster [regsub {_ASAP7_75t_SL$} [$master getName] _ASAP7_75t_L]]
}

proc slvt_twin {master} {
  return [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL]]
}

proc swap_to {inst master} {
  if {$master eq "NULL" || ![$inst swapMaster $master]} { error "vt: [$inst getName] cannot take its twin" }
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  foreach pin [output_pins $inst] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# Every path through a cell passes one of its outputs. Slack is in ps, the
# worst over all scenes; an output on no timed path counts as 1e9 ps.
proc through_slack {inst min_max} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc under_margin {cells margins} {
  set under {}
  foreach inst $cells {
    if {[through_slack $inst max] < [dict get $margins [$inst getName]]} { lappend under $inst }
  }
  return $under
}

# ---------------------------------------------------------------------------
# Crosstalk analysis tables
# ---------------------------------------------------------------------------
# Tab-separated tables with a header line; lines that begin with # are
# left out.
proc read_table {path {may_be_empty 0}} {
  if {![file exists $path]} { error "vt: no $path" }
  set channel [open $path]
  while {[gets $channel line] >= 0 && [string match #* $line]} {}
  set head [split $line \t]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    set row [dict create]
    foreach key $head value [split $line \t] { dict set row $key $value }
    lappend rows $row
  }
  close $channel
  if {$head eq ""} { error "vt: $path has no header" }
  if {![llength $rows] && !$may_be_empty} { error "vt: $path has no rows" }
  return $rows
}

proc read_delta_table {path} {
  set kinds [dict create]
  foreach row [read_table $path] { dict set kinds [dict get $row net] [dict get $row kind] }
  return $kinds
}

proc seen_by_analysis {inst kinds} {
  set found 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![dict exists $kinds [[$iterm getNet] getName]]} { return 0 }
    set found 1
  }
  return $found
}

# The largest ratio of an LVT driver's holding resistance to its SLVT
# twin's, over the types that the analysis saw in both.
proc resistance_ratio {path} {
  set resistance [dict create]
  foreach row [read_table $path] {
    set cell [dict get $row driver_cell]
    if {[regexp {_ASAP7_75t_S?L$} $cell] && ![dict exists $resistance $cell]} {
      dict set resistance $cell [dict get $row hold_kohm]
    }
  }
  set ratio 0.0
  dict for {cell kohm} $resistance {
    if {![string match *_SL $cell]} continue
    set twin [regsub {_SL$} $cell _L]
    if {[dict exists $resistance $twin] && $kohm > 0} {
      set ratio [expr {max($ratio, [dict get $resistance $twin] / $kohm)}]
    }
  }
  if {$ratio < 1.0} { error "vt: no twin pair of drivers in $path" }
  return $ratio
}

# Deltas go on the drivers' cell arcs at the slow corner, on delays worked
# out without them first, as the ECO reads them.
proc read_deltas {sdf} {
  sta::remove_delay_slew_annotations
  sta::worst_slack_cmd max
  read_sdf -corner [lindex $::env(CORNERS) 0] $sdf
}

# The deltas of the nets that the given cells drive, and no others.
proc write_cell_deltas {source target cells} {
  set keep [dict create]
  foreach inst $cells { dict set keep [$inst getName] 1 }
  set input [open $source]
  set output [open $target w]
  set block {}
  set wanted 0
  set written 0
  while {[gets $input line] >= 0} {
    if {$line eq " (CELL" || $line eq ")"} {
      if {$wanted} { puts $output [join $block \n]; incr written }
      set block [list $line]
      set wanted 0
      if {$line eq ")"} { puts $output $line }
      continue
    }
    if {![llength $block]} {
      puts $output $line
      continue
    }
    if {[regexp {^\s*\(INSTANCE\s+([^)]+)\)} $line -> name] && [dict exists $keep [string map {\\ ""} $name]]} {
      set wanted 1
    }
    lappend block $line
  }
  close $input
  close $output
  if {!$written} { error "vt: none of the cells has deltas in $source" }
  return $written
}

# ---------------------------------------------------------------------------
# Crosstalk part of the common-path credit
# ---------------------------------------------------------------------------
# Setup launches and captures on different edges, whose aggressors differ,
# so the crosstalk analysis keeps only the plain part of the credit. The
# part that the deltas add is taken out of each path through the cell as
# that analysis does it: up to twenty paths to each endpoint within reach,
# and an endpoint with more keeps the tree's deepest sum as a bound for
# the rest.
proc clock_delta_table {path} {
  set table [dict create]
  foreach row [read_table $path] {
    if {[dict get $row kind] ni {clock port}} continue
    dict set table [dict get $row net] [list [dict get $row late_rise_ps] [dict get $row early_rise_ps]]
  }
  return $table
}

proc arc_crosstalk {table net} {
  if {![dict exists $table $net]} { return 0.0 }
  lassign [dict get $table $net] late early
  return [expr {$::env(XTALK_LATE_DERATE) * $late - $early}]
}

proc credit_bound {table} {
  set bound 0.0
  set queue [list [list [[$::block findBTerm clk] getNet] 0.0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net above
    set queue [lrange $queue 1 end]
    set here [expr {$above + [arc_crosstalk $table [$net getName]]}]
    set bound [expr {max($bound, $here)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          lappend queue [list [$other getNet] $here]
        }
      }
    }
  }
  return $bound
}

proc path_credit_crosstalk {table path_end} {
  set launch [lreverse [[$path_end path] pins]]
  set capture [lreverse [[$path_end target_clk_path] pins]]
  set sum 0.0
  foreach a $launch b $capture {
    if {$a eq "" || $b eq "" || $a ne $b} break
    if {![get_property $a is_port] && [get_property $a direction] eq "input"} {
      set sum [expr {$sum + [arc_crosstalk $table [get_full_name [get_nets -of_objects $a]]]}]
    }
  }
  return $sum
}

proc through_slack_without_credit {inst table bound whole} {
  set limit 20
  set worst 1e9
  foreach pin [output_pins $inst] {
    set counted [dict create]
    set last [dict create]
    foreach path_end [find_timing_paths -through $pin -path_delay max -scenes [lindex $::env(CORNERS) 0] \
                        -group_path_count 1000000 -endpoint_path_count $limit -slack_max [expr {$whole + $bound + 1.0}]] {
      set end [get_full_name [$path_end pin]]
      set slack [expr {1e12 * [$path_end slack]}]
      set worst [expr {min($worst, $slack - [path_credit_crosstalk $table $path_end])}]
      dict incr counted $end
      dict set last $end $slack
    }
    dict for {end count} $counted {
      if {$count >= $limit} { set worst [expr {min($worst, [dict get $last $end] - $bound)}] }
    }
  }
  return $worst
}

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------
# Endpoints under the hold margin in each scene, as scene|pin and ps.
proc hold_ends {margin} {
  set ends [dict create]
  foreach scene [sta::scenes] {
    set name [$scene name]
    foreach path_end [find_timing_paths -path_delay min -scenes $name -slack_max $margin \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends "$name|[get_full_name [$path_end pin]]" [expr {1e12 * [$path_end slack]}]
    }
  }
  return $ends
}

# An endpoint under the margin must have been so before, and no worse.
proc hold_regressions {watch margin} {
  set worse {}
  dict for {key slack} [hold_ends $margin] {
    if {![dict exists $watch $key] || $slack < [dict get $watch $key] - 0.01} { lappend worse $key }
  }
  return $worse
}

# ---------------------------------------------------------------------------
# Figures by scene
# ---------------------------------------------------------------------------
proc scene_figures {} {
  set figures [dict create]
  foreach scene [sta::scenes] {
    dict set figures [$scene name] [list \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  return $figures
}

proc write_scene_table {path before after title} {
  set lines [list "# generated by flow/vt_timing.tcl" $title "" \
    [format "%-11s %-6s %11s %11s %11s %11s %11s %11s" scene corner setup_before setup_after tns_before tns_after \
      hold_before hold_after]]
  dict for {scene values} $before {
    lassign $values setup tns hold
    lassign [dict get $after $scene] setup_now tns_now hold_now
    set corner $::env(CORNER_PROCESS_[regsub {^shift_} $scene ""])
    lappend lines [format "%-11s %-6s %11.1f %11.1f %11.1f %11.1f %11.1f %11.1f" $scene $corner $setup $setup_now \
      $tns $tns_now $hold $hold_now]
  }
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

proc by_room {plain margins a b} {
  set room_a [expr {[dict get $plain [$a getName]] - [dict get $margins [$a getName]]}]
  set room_b [expr {[dict get $plain [$b getName]] - [dict get $margins [$b getName]]}]
  return [expr {$room_a > $room_b ? -1 : ($room_a < $room_b ? 1 : 0)}]
}
