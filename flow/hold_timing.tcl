# ===========================================================================
# hold_timing.tcl : hold slacks and paths at the hold chains' pins
# ===========================================================================

# Run from the project root at one corner and one mode. HOLD_DB is the
# layout, HOLD_SPEF its extraction or HOLD_CROSSTALK a crosstalk analysis's
# folder, HOLD_MODE func or shift with SDC_FILE to match, HOLD_PINS the pin
# list of hold_classes.py, HOLD_TABLE the table written here and
# HOLD_SELECTED_TABLE the same without the deselected scan inputs' checks.
set clock_tree_built 1
set stage_input $::env(HOLD_DB)
source flow/load_corners.tcl
source flow/crosstalk_parasitics.tcl

proc fail {message} {
  puts "hold_timing: ERROR $message"
  exit 2
}

if {[llength $::env(CORNERS)] != 1} { fail "CORNERS names [llength $::env(CORNERS)] corners, not one" }
set mode $::env(HOLD_MODE)
if {$mode ni {func shift}} { fail "HOLD_MODE is '$mode', not func or shift" }
foreach name {HOLD_PINS} {
  if {![file readable $::env($name)]} { fail "no file $::env($name)" }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {[info exists ::env(HOLD_CROSSTALK)] && $::env(HOLD_CROSSTALK) ne ""} {
  read_crosstalk $::env(HOLD_CROSSTALK) $mode $::env(SDC_FILE)
  set parasitics "crosstalk analysis $::env(HOLD_CROSSTALK)"
} else {
  if {![file readable $::env(HOLD_SPEF)]} { fail "no file $::env(HOLD_SPEF)" }
  read_extracted $::env(HOLD_SPEF)
  set parasitics $::env(HOLD_SPEF)
}
puts "hold_timing: $mode at $::env(CORNERS), parasitics $parasitics,\
 worst hold slack [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc value {object property} {
  set number [get_property $object $property]
  if {![string is double -strict $number] || abs($number) > 1e20} { return INF }
  format %.3f $number
}

proc write_table {path} {
  set input  [open $::env(HOLD_PINS)]
  set output [open $path w]
  puts $output [join {kind instance pin net slack_rise slack_fall arrival_min_rise arrival_min_fall arrival_max_rise start end} \t]
  set counts [dict create found 0 absent 0 paths 0]
  while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} { fail "unparsed line '$line' in $::env(HOLD_PINS)" }
    lassign $fields kind name pin
    if {$kind ni {end chain clock}} { fail "unknown kind '$kind' in $::env(HOLD_PINS)" }

    set object ""
    if {$name eq ""} {
      set object [get_ports -quiet $pin]
      set net $pin
    } else {
      set inst [$::block findInst $name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
          set object [sta::db_to_sta_pin $iterm]
          set net [expr {[$iterm getNet] eq "NULL" ? "-" : [get_full_name [get_nets -of_objects $object]]}]
        }
      }
    }
    if {$object eq ""} {
      puts $output [join [list $kind $name $pin absent - - - - - - -] \t]
      dict incr counts absent
      continue
    }

    set start -
    set end -
    if {$kind eq "end"} {
      set paths [find_timing_paths -through $object -path_delay min -group_path_count 1]
      if {[llength $paths]} {
        set start [get_full_name [get_property [lindex $paths 0] startpoint]]
        set end   [get_full_name [get_property [lindex $paths 0] endpoint]]
        dict incr counts paths
      }
    }
    puts $output [join [list $kind $name $pin $net \
      [value $object slack_min_rise] [value $object slack_min_fall] \
      [value $object arrival_min_rise] [value $object arrival_min_fall] [value $object arrival_max_rise] \
      $start $end] \t]
    dict incr counts found
  }
  close $input
  puts $output "# done [dict get $counts found] pins found, [dict get $counts absent] absent"
  close $output
  puts "hold_timing: [file tail $path] [dict get $counts found] pins timed, [dict get $counts paths] hold paths,\
 [dict get $counts absent] pins absent from [file tail $::env(HOLD_DB)]"
}

write_table $::env(HOLD_TABLE)

# ---------------------------------------------------------------------------
# Scan multiplexer inputs that the mode deselects
# ---------------------------------------------------------------------------
# The kit's scan flops carry hold checks on D and SI that hold whatever SE
# is, so each mode also times the input that its constant scan_en
# deselects. The second table drops those checks: SI in the functional
# mode, D and the clock gates' enables in scan shift, where SE holds every
# gate open.
if {[info exists ::env(HOLD_SELECTED_TABLE)] && $::env(HOLD_SELECTED_TABLE) ne ""} {
  if {$mode eq "func"} {
    set deselected [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]
  } else {
    set deselected [concat \
      [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == D"] \
      [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]]
  }
  if {![llength $deselected]} { fail "no scan flop input to deselect in $mode" }
  set_false_path -hold -to $deselected
  puts "hold_timing: $mode drops the hold checks at [llength $deselected] deselected inputs"
  write_table $::env(HOLD_SELECTED_TABLE)
}
