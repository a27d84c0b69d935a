# ===========================================================================
# clock_tree.tcl : clock skew and insertion delay at one corner
# ===========================================================================

# Run from the project root with CLOCK_TREE_DB (a database with a built
# tree) and CORNERS naming one corner, so that every arrival belongs to it.
set clock_tree_built 1
set stage_input $::env(CLOCK_TREE_DB)
source flow/load_corners.tcl
set corner [lindex $::env(CORNERS) 0]

proc fail {message} {
  puts "clock_tree: ERROR $message"
  exit 2
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "no net on the port clk" }
set port_net [$clock_port getNet]
# The extraction reaches the timer only through a SPEF that it reads back.
if {[$port_net getWire] ne "NULL"} {
  extract_for_timing $::env(CLOCK_TREE_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# A port that still drives the registers has no tree to measure.
set port_loads [llength [$port_net getITerms]]
if {$port_loads > 32} { fail "the port clk drives $port_loads pins; [file tail $stage_input] has no clock tree" }

# ---------------------------------------------------------------------------
# Sinks: register and macro clock pins
# ---------------------------------------------------------------------------
set sinks [all_registers -clock_pins]
set macro_pins 0
foreach cell [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *clk [get_property $pin lib_pin_name]]} {
      lappend sinks $pin
      incr macro_pins
    }
  }
}
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} { fail "no register clock pin" }

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Register skew is the spread of the registers' late arrivals. The memories
# are clocked early on purpose (clock_hoist.tcl), so they stay out of it and
# are listed on their own with the path that starts at each.
proc late_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    return ""
  }
  return [list $late $early]
}

set registers {}
set unclocked 0
set early_min 1e30
foreach pin $sinks {
  set times [late_arrival $pin]
  if {$times eq ""} { incr unclocked; continue }
  lassign $times late early
  if {$early < $early_min} { set early_min $early }
  if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend registers [list $late [get_full_name $pin]]
}
if {$unclocked} { fail "$unclocked of [llength $sinks] clock pins have no clock arrival" }
if {[llength $registers] == 0} { fail "no register clock pin has an arrival" }
set registers [lsort -real -index 0 $registers]
lassign [lindex $registers 0] register_min early_pin
lassign [lindex $registers end] register_max late_pin
set register_sum 0
foreach item $registers { set register_sum [expr {$register_sum + [lindex $item 0]}] }
set register_mean [expr {$register_sum / [llength $registers]}]

puts "  [llength $sinks] clock pins ([llength $registers] registers, $macro_pins macro pins), parasitics $parasitics"
puts "  latest register   [format %.1f $register_max] ps at $late_pin"
puts "  earliest register [format %.1f $register_min] ps at $early_pin"
puts "  register mean     [format %.1f $register_mean] ps"
puts "  earliest early    [format %.1f $early_min] ps"

# Memory clock pins, each with the worst setup path that starts at its
# memory, which the early clock serves.
puts "  memory clock pins (arrival, ahead of the register mean, worst path from the memory):"
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  if {![string match fake* [get_property $cell ref_name]]} continue
  lassign [late_arrival $pin] late
  set paths [find_timing_paths -from $cell -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { fail "no path starts at [get_full_name $cell]" }
  set path [lindex $paths 0]
  puts [format "    %-52s %6.1f ps %6.1f ps  slack %6.1f ps to %s" [get_full_name $pin] $late \
          [expr {$register_mean - $late}] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Clock network power at this corner
with_output_to_variable power_text { report_power -digits 4 }
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  fail "no clock group in the power report"
}
puts "  clock network power [format %.2f [expr {1e3 * $total}]] mW"

set spread [expr {$register_max - $register_min}]
set limit $::env(CLOCK_SKEW_LIMIT)
set process $::env(CORNER_PROCESS_$corner)
# A miss stands only under its entry in the pending row clock_tree, and
# only as far as the entry's figure; an entry without a miss fails too.
set design $::env(CHECK_DESIGN)
set status [catch {exec python3 checks/pending_rows.py bound --pending $::env(CLOCK_TREE_PENDING) \
                     --key clock_tree --design $design --place $process} bound]
if {$status && ![string match "pending_rows: no entry *" $bound]} { fail $bound }
set bound [expr {$status ? "" : [lindex $bound 0]}]
set verdict PASS
set note ""
if {$process in $::env(CLOCK_SKEW_CORNERS) && $spread > $limit} {
  if {$bound eq ""} {
    set verdict FAIL
    set note ", and the pending row clock_tree has no entry $design $process"
  } elseif {$spread > $bound + 0.05} {
    set verdict FAIL
    set note ", worse than the pending row's $bound ps"
  } else {
    set verdict PENDING
    set note ", within the pending row's $bound ps"
  }
} elseif {$bound ne ""} {
  set verdict FAIL
  set note ", and the pending row's entry $design $process ($bound ps) names no miss"
}
puts "clock_tree: $verdict $corner register skew [format %.1f $spread] ps (limit $limit ps at\
 $::env(CLOCK_SKEW_CORNERS))$note, registers [format %.1f $register_min] to [format %.1f $register_max] ps,\
 [llength $registers] registers and $macro_pins memory clock pins"
if {$verdict eq "FAIL"} { exit 1 }
