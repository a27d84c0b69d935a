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
set late_max  -1e30
set late_min   1e30
set early_min  1e30
set unclocked  0
foreach pin $sinks {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    incr unclocked
    continue
  }
  if {$late > $late_max} { set late_max $late; set late_pin [get_full_name $pin] }
  if {$late < $late_min} { set late_min $late; set early_pin [get_full_name $pin] }
  if {$early < $early_min} { set early_min $early }
}
if {$unclocked} { fail "$unclocked of [llength $sinks] clock pins have no clock arrival" }

puts "  [llength $sinks] clock pins ([expr {[llength $sinks] - $macro_pins}] registers, $macro_pins macro pins), parasitics $parasitics"
puts "  latest arrival  [format %.1f $late_max] ps at $late_pin"
puts "  earliest late   [format %.1f $late_min] ps at $early_pin"
puts "  earliest early  [format %.1f $early_min] ps"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

set spread [expr {$late_max - $late_min}]
puts "clock_tree: PASS $corner insertion [format %.1f $late_min] to [format %.1f $late_max] ps,\
 global skew [format %.1f $spread] ps over [llength $sinks] clock pins"
