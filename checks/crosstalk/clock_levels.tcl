# ===========================================================================
# clock_levels.tcl : clock tree nets by level, with their routed wires
# ===========================================================================

# Run from the project root with CLOCK_LEVELS_DB (a routed database) and
# CLOCK_LEVELS_NETS (the table written here). With CLOCK_LEVELS_SPEF the
# latest rising arrival at each net's driver is added from that extraction.
set clock_tree_built 1
set stage_input $::env(CLOCK_LEVELS_DB)
source flow/load_corners.tcl

proc fail {message} {
  puts "clock_levels: ERROR $message"
  exit 2
}

set corner [lindex $::env(CORNERS) 0]
set spef ""
if {[info exists ::env(CLOCK_LEVELS_SPEF)] && $::env(CLOCK_LEVELS_SPEF) ne ""} {
  set spef $::env(CLOCK_LEVELS_SPEF)
  if {![file readable $spef]} { fail "no extraction $spef" }
  read_spef -corner $corner $spef
}

# ---------------------------------------------------------------------------
# Routed wire of a net
# ---------------------------------------------------------------------------
# Wire shapes carry a half width beyond each end, so a segment's length is
# its long side less its short side. Patches as wide as long are skipped.
# A buffer whose loads were all moved away (clock_hoist.tcl) keeps a net
# with neither loads nor wire.
proc wire_figures {net loads} {
  set wire [$net getWire]
  if {$wire eq "NULL" && $loads == 0} { return {"" ""} }
  if {$wire eq "NULL"} { fail "the clock net [$net getName] has no routed wire" }
  set lengths [dict create]
  set widths [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set dx [$shape getDX]
    set dy [$shape getDY]
    set long  [expr {max($dx, $dy)}]
    set short [expr {min($dx, $dy)}]
    if {$long < 2 * $short} continue
    set microns [expr {double($long - $short) / $::dbu}]
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $microns}]
    set key "$layer/[format %.3f [expr {double($short) / $::dbu}]]"
    if {![dict exists $widths $key]} { dict set widths $key 0.0 }
    dict set widths $key [expr {[dict get $widths $key] + $microns}]
  }
  set length_text {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend length_text "$layer:[format %.3f [dict get $lengths $layer]]"
  }
  set width_text {}
  foreach key [lsort [dict keys $widths]] {
    lappend width_text "$key:[format %.3f [dict get $widths $key]]"
  }
  if {![llength $length_text]} { fail "the clock net [$net getName] has no wire segment" }
  return [list [join $length_text ,] [join $width_text ,]]
}

# ---------------------------------------------------------------------------
# Kind of each load
# ---------------------------------------------------------------------------
# A register or latch clock pin and a memory pin end the walk. Any other
# cell passes the clock on through its outputs (buffers, inverters and the
# clock gates, whose latch enable is not a register clock).
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { fail "the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]" }
  if {[string match ICG* [$master getName]]} { return gate }
  if {[get_property $pin is_register_clock]} { return register }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { return pass }
  }
  return other
}

# Largest rising slew at any load, and at the register and memory pins
proc load_slews {net} {
  if {$::spef eq ""} { return {- -} }
  set largest 0.0
  set at_sinks -
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set value [get_property $pin slew_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} { fail "no slew at [get_full_name $pin]" }
    set largest [expr {max($largest, $value)}]
    if {[load_kind $iterm] in {register macro}} {
      set at_sinks [expr {$at_sinks eq "-" ? $value : max($at_sinks, $value)}]
    }
  }
  if {$at_sinks ne "-"} { set at_sinks [format %.1f $at_sinks] }
  return [list [format %.1f $largest] $at_sinks]
}

proc driver_arrival {net} {
  if {$::spef eq ""} { return - }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value] || abs($value) > 1e20} { fail "no clock arrival at [get_full_name $pin]" }
      return [format %.1f $value]
    }
  }
  set value [get_property [get_ports clk] arrival_max_rise]
  return [format %.1f $value]
}

# ---------------------------------------------------------------------------
# Walk from the port
# ---------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "no net on the port clk" }

set out [open $::env(CLOCK_LEVELS_NETS) w]
puts $out [join {level net parent driver driver_cell loads passes gates registers macros others
                 arrival_ps slew_ps sink_slew_ps lengths widths} \t]

set frontier [list [list [$clock_port getNet] - clk port]]
set seen [dict create]
set level 0
set nets 0
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net parent driver driver_cell
    set name [$net getName]
    if {[dict exists $seen $name]} { fail "the clock net $name is reached twice" }
    dict set seen $name $level
    set counts [dict create pass 0 gate 0 register 0 macro 0 other 0]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set kind [load_kind $iterm]
      dict incr counts $kind
      if {$kind ni {pass gate}} continue
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend next [list [$output getNet] $name "[$inst getName]/[[$output getMTerm] getName]" \
          [[$inst getMaster] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} { incr loads; dict incr counts other }
    }
    lassign [wire_figures $net $loads] lengths widths
    lassign [load_slews $net] slew sink_slew
    puts $out [join [list $level $name $parent $driver $driver_cell $loads \
      [dict get $counts pass] [dict get $counts gate] [dict get $counts register] \
      [dict get $counts macro] [dict get $counts other] [driver_arrival $net] $slew $sink_slew \
      $lengths $widths] \t]
    incr nets
  }
  set frontier $next
  incr level
}
close $out
puts "clock_levels: $nets clock nets in $level levels from clk"
