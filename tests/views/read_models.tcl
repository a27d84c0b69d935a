# ===========================================================================
# read_models.tcl : LEF abstract and timing model in a test top
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
set folder  $::env(VIEWS_DIR)
set mode    $::env(VIEWS_MODE)
set process $::env(VIEWS_PROCESS)
set report  $::env(VIEWS_REPORT)
set lines   {}

proc fail {message} { error "read_models: $message" }
proc note {line} {
  lappend ::lines $line
  puts $line
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $folder/frb.lef
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
}
read_liberty $folder/frb_${mode}_$process.lib
read_verilog $::env(VIEWS_TOP)
link_design frb_views_top

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# ---------------------------------------------------------------------------
# Block as the layout reads it
# ---------------------------------------------------------------------------
set frb    [$block findInst u_frb]
set master [$frb getMaster]
if {![$master isBlock]} { fail "frb_top is read as [$master getType], not a block" }
set width  [$master getWidth]
set height [$master getHeight]
set signal_layers [dict create]
set supply_shapes 0
foreach mterm [$master getMTerms] {
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $::env(VIEWS_SUPPLY_LAYER)} { fail "supply pin [$mterm getName] has a shape on $layer" }
        incr supply_shapes
        continue
      }
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
        fail "pin [$mterm getName] lies inside the outline"
      }
      dict incr signal_layers $layer
    }
  }
}
if {!$supply_shapes} { fail "the block has no supply pin" }
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}

set signal_text {}
dict for {layer count} $signal_layers { lappend signal_text "$count $layer" }
set obstruction_text {}
dict for {layer count} $obstructions { lappend obstruction_text "$count $layer" }
note [format "abstract   %s %.3f x %.3f um, %d pins" [$master getName] [um $width] [um $height] \
  [llength [$master getMTerms]]]
note "signal     [join $signal_text {, }] pin shapes, each on the outline"
note "supply     $supply_shapes pin shapes, all on $::env(VIEWS_SUPPLY_LAYER)"
note "obstructed [join $obstruction_text {, }] shapes"

# ---------------------------------------------------------------------------
# Floorplan of the test top
# ---------------------------------------------------------------------------
# The block sits on a multiple of three M7 pitches from the die's west edge,
# so its reserved tracks are the top's every third track, and on the M4,
# M5 and M6 grids, so its pins land on the top's tracks.
set x0 19.2
set y0 21.12
set die_x [expr {2 * $x0 + [um $width]}]
set die_y [expr {2 * $y0 + [um $height]}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 1.08 1.08 [expr {$die_x - 1.08}] [expr {$die_y - 1.08}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $platform/setRC.tcl
place_macro -macro_name u_frb -location [list $x0 $y0] -orientation R0 -exact
$frb setPlacementStatus FIRM

# Each register stands next to the block's pin that it drives or reads.
proc pin_centre {name} {
  set box [[lindex [[$::master findMTerm $name] getMPins] 0] getBBox]
  return [list [expr {$::x0 + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}] \
               [expr {$::y0 + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]]
}
lassign [pin_centre prim_valid]  prim_x prim_y
lassign [pin_centre chunk_valid] chunk_x chunk_y
lassign [pin_centre {scan_in[0]}]  scan_in_x scan_in_y
lassign [pin_centre {scan_out[0]}] scan_out_x scan_out_y
set row  [lindex [$block getRows] 0]
set site [$row getSite]
proc on_row {x y} {
  set x_step [um [$::site getWidth]]
  set y_step [um [$::site getHeight]]
  set x_origin [um [lindex [$::row getOrigin] 0]]
  set y_origin [um [lindex [$::row getOrigin] 1]]
  list [expr {$x_origin + $x_step * round(($x - $x_origin) / $x_step)}] \
       [expr {$y_origin + $y_step * round(($y - $y_origin) / $y_step)}]
}
place_inst -name u_prim_launch   -location [on_row [expr {$prim_x - 8}] $prim_y]
place_inst -name u_chunk_capture -location [on_row [expr {$chunk_x + 8}] $chunk_y]
place_inst -name u_scan_launch   -location [on_row [expr {$scan_in_x - 4}] [expr {$y0 - 8}]]
place_inst -name u_scan_capture  -location [on_row [expr {$scan_out_x + 2}] [expr {$y0 - 8}]]
place_inst -name u_south         -location [on_row [expr {$x0 + 100}] [expr {$y0 - 12}]]
place_inst -name u_north         -location [on_row [expr {$x0 + 100}] [expr {$die_y - $y0 + 12}]]
detailed_placement
check_placement
place_pins -hor_layers M4 -ver_layers M5

# ---------------------------------------------------------------------------
# Timing through the block's ports
# ---------------------------------------------------------------------------
# With the top's clock ideal, the block's clock pin stands at minus the
# model's clock-tree path, so its registers take the ideal edge as a top
# whose tree is balanced to them would. Once routed, the clock propagates
# over the test top's own wire, which has no tree, and the block's arcs then
# add its insertion delay to that wire's.
set channel [open $folder/frb_$mode.sdc]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $channel] -> period]} {
  fail "no clock in $folder/frb_$mode.sdc"
}
close $channel
create_clock -name clk -period $period [get_ports clk]

if {$mode eq "func"} {
  set input_pin  u_frb/prim_valid
  set output_pin u_frb/chunk_valid
} else {
  set input_pin  {u_frb/scan_in[0]}
  set output_pin {u_frb/scan_out[0]}
}

proc timed {tag} {
  foreach {pin side} [list $::input_pin max $::input_pin min $::output_pin max $::output_pin min] {
    set ends [find_timing_paths -through [get_pins $pin] -path_delay $side]
    if {![llength $ends]} { fail "no $side path through $pin" }
    set end [lindex $ends 0]
    set from [get_full_name [get_property $end startpoint]]
    set to   [get_full_name [get_property $end endpoint]]
    note [format "%-10s %-5s %-18s %-18s -> %-18s slack %7.1f ps" $tag [dict get {max setup min hold} $side] \
      $pin $from $to [get_property $end slack]]
    report_checks -through [get_pins $pin] -path_delay $side -digits 1 >> $::report.paths
  }
}

file delete $report.paths
estimate_parasitics -placement
timed ideal

# ---------------------------------------------------------------------------
# Routing over the block
# ---------------------------------------------------------------------------
# Below M7 the block is closed, so the wire between the registers south and
# north of it can only cross on a reserved M7 track.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -output_drc $report.drc -droute_end_iter 16
set violations [drt::detailed_route_num_drvs]
if {$violations} { fail "$violations routing violations in the test top" }

set m7     [$tech findLayer $::env(RESERVED_LAYER)]
set stride [expr {$::env(RESERVED_STRIDE) * [$m7 getPitch]}]
set track0 [lindex [[$block findTrackGrid $m7] getGridX] 0]
set outline [$frb getBBox]
set over 0
set off 0
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set wire   [[$block findNet crossing] getWire]
if {$wire eq "NULL"} { fail "the wire over the block was not routed" }
$shapes begin $wire
while {[$shapes next $shape]} {
  if {[$shape isVia] || [$shape getTechLayer] ne $m7} continue
  if {[$shape xMax] < [$outline xMin] || [$shape xMin] > [$outline xMax]} continue
  if {[$shape yMax] < [$outline yMin] || [$shape yMin] > [$outline yMax]} continue
  set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {($centre - $track0) % $stride} { incr off } else { incr over }
}
if {!$over || $off} { fail "the wire over the block has $over shapes on reserved tracks and $off off them" }
note "routed     0 violations; the wire over the block runs on a reserved $::env(RESERVED_LAYER) track ($over shapes)"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report.spef
read_spef $report.spef
set_propagated_clock [all_clocks]
timed propagated

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
