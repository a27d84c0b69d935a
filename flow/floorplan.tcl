# ===========================================================================
# floorplan.tcl : outline, macro rows, pins, taps and reserved tracks
# ===========================================================================

source flow/load.tcl

proc um {value} { return [expr {round($value * $::dbu)}] }
proc fail {message} { puts stderr "floorplan: $message"; exit 1 }

# ---------------------------------------------------------------------------
# Outline from the synthesized area
# ---------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is S sites by N rows with S * site = N * row / CORE_ASPECT_RATIO,
# so its area is N^2 * row^2 / ratio and N follows from the utilization.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio       $::env(CORE_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows        [expr {round(sqrt($core_target * $ratio) / $row_height)}]
set sites       [expr {round($rows * $row_height / $ratio / $site_width)}]

# From RTL freeze the outline is held at its frozen rows and sites, and the
# derivation above is only printed beside it.
if {[info exists ::env(FROZEN_CORE_ROWS)] && $::env(FROZEN_CORE_ROWS) ne ""} {
  puts "outline: derived $rows rows and $sites sites, frozen at $::env(FROZEN_CORE_ROWS) and $::env(FROZEN_CORE_SITES)"
  set rows  $::env(FROZEN_CORE_ROWS)
  set sites $::env(FROZEN_CORE_SITES)
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margins of whole rows and sites in the same ratio keep the die at 1.6:1 too.
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set margin_x [expr {round($margin_y / $ratio / $site_width) * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "outline: cells [format %.1f $cell_area] um2 + macros [format %.1f $macro_area] um2 at $::env(CORE_UTILIZATION)% -> core [format %.1f $core_target] um2"
puts "outline: $rows rows of [format %.3f $row_height] um and $sites sites of [format %.3f $site_width] um -> core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "outline: margins [format %.3f $margin_x] / [format %.3f $margin_y] um -> die [format %.3f $die_width] x [format %.3f $die_height] um, ratio [format %.4f [expr {$die_width / $die_height}]]"
puts "outline: starting utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]

# ---------------------------------------------------------------------------
# Macros by query
# ---------------------------------------------------------------------------
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macro_count
  set name [$inst getName]
  switch [$master getName] {
    fakeram_256x64 {
      if {![regexp {lane\D*(\d+)} $name -> lane]} { fail "no lane index in $name" }
      set macro(lane,$lane) $inst
    }
    fakeregfile_128x64 {
      if {![regexp {bank\D*(\d+)} $name -> bank]} { fail "no bank index in $name" }
      if {[regexp {state} $name]} {
        set macro(state,$bank) $inst
      } elseif {[regexp {tail\D*(\d+)} $name -> tail]} {
        set macro(tail$tail,$bank) $inst
      } else {
        fail "$name is neither a state nor a tail macro"
      }
    }
    default { fail "unknown macro [$master getName] ($name)" }
  }
}
set banks $::env(NUM_BANKS)
if {$macro_count != 4 * $banks || [array size macro] != 4 * $banks} {
  fail "found $macro_count macros ([array size macro] classified), the plan has 4 x $banks"
}
for {set b 0} {$b < $banks} {incr b} {
  foreach role {lane state tail0 tail1} {
    if {![info exists macro($role,$b)]} { fail "no $role macro for index $b" }
  }
}

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
# Pins are on the master's west edge, so R0 faces west and MY faces east.
# Along a row the faces alternate east, west, east, ... from the west end.
# Each east face has a channel east of it that it shares with the next west
# face, and west-east neighbours stand back to back. A bank whose first
# macro must face east is laid state, tail 0, tail 1 (state and tail 0 share
# a channel); one that must face west is laid tail 1, tail 0, state.
set north_lanes [expr {$banks / 2}]
set north_banks [expr {$banks - $banks / 2}]
set row_plan(north) {}
set row_plan(south) {}
for {set l 0} {$l < $banks} {incr l} {
  lappend row_plan([expr {$l < $north_lanes ? "north" : "south"}]) $macro(lane,$l)
}
foreach side {north south} {
  set sequence {}
  foreach inst $row_plan($side) {
    lappend sequence $inst [expr {[llength $sequence] / 2 % 2 == 0 ? "MY" : "R0"}]
  }
  set first [expr {$side eq "north" ? 0 : $north_banks}]
  set last  [expr {$side eq "north" ? $north_banks : $banks}]
  for {set b $first} {$b < $last} {incr b} {
    if {[llength $sequence] / 2 % 2 == 0} {
      lappend sequence $macro(state,$b) MY $macro(tail0,$b) R0 $macro(tail1,$b) MY
    } else {
      lappend sequence $macro(tail1,$b) R0 $macro(tail0,$b) MY $macro(state,$b) R0
    }
  }
  set row_plan($side) $sequence
}

# Back-to-back macros keep a gap of the spacing that their M1 to M4
# obstructions need, because two obstructions 10 or 20 nm apart break the
# metal spacing rules and leave router markers. Channels share what the row
# leaves of the core width after those gaps, on the site grid.
set back_gap $::env(MACRO_BACK_SPACING)
set grid_y [expr {8 * $row_height}]
foreach side {north south} {
  set used 0.0
  set channels 0
  foreach {inst orient} $row_plan($side) {
    set used [expr {$used + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$orient eq "MY"} { incr channels } else { set used [expr {$used + $back_gap + $site_width}] }
  }
  set channel [expr {floor(($core_width - $used - $channels * $site_width) / $channels / $site_width) * $site_width}]
  puts "macros: $side row [format %.2f $used] um of macros and back gaps, $channels channels of [format %.3f $channel] um"
  if {$channel < $::env(MACRO_CHANNEL_MIN)} { fail "$side channels of $channel um are under $::env(MACRO_CHANNEL_MIN) um" }

  # Rows and M4 tracks meet every 2.16 um (8 rows, 45 tracks), so the
  # macros' pins land on tracks; the north row sits flush under the core top.
  set x $core_x0
  foreach {inst orient} $row_plan($side) {
    set width  [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width + $core_x0}]
    if {$side eq "north"} {
      set y [expr {floor(($core_y1 - $height) / $grid_y + 1e-9) * $grid_y}]
    } else {
      set y [expr {ceil($core_y0 / $grid_y - 1e-9) * $grid_y}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-48s %-2s at %8.3f %8.3f" [$inst getName] $orient $x $y]
    set x [expr {$x + $width + ($orient eq "MY" ? $channel : $back_gap)}]
  }
}

# ---------------------------------------------------------------------------
# Taps and rows
# ---------------------------------------------------------------------------
# Rows within the halo of a macro are cut, which also removes the slivers
# between back-to-back macros and above the north row.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_X) \
  -halo_width_y $::env(MACRO_HALO_Y)

# Every row piece, short ones beside macros above all, must hold a tap.
set tap_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
  lassign [$inst getLocation] x y
  dict lappend tap_x $y $x
}
set short_rows 0
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps 0
  if {[dict exists $tap_x [$box yMin]]} {
    foreach x [dict get $tap_x [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { incr taps }
    }
  }
  if {[$box dx] < [um $::env(TAP_ROW_MIN)]} { incr short_rows }
  if {$taps == 0} {
    incr bare_rows
    puts "taps: row [$row getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] has no tap"
  }
}
puts "taps: [llength [$block getRows]] rows, $short_rows under $::env(TAP_ROW_MIN) um, $bare_rows without a tap"
if {$bare_rows} { fail "$bare_rows rows hold no tap" }

# ---------------------------------------------------------------------------
# Reserved M7 tracks
# ---------------------------------------------------------------------------
# A routing obstruction one wire wide covers each reserved track line over
# the whole die height.
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set track_grid [$block findTrackGrid $reserved_layer]
set wire [$reserved_layer getWidth]
set reserved 0
set index 0
foreach x [$track_grid getGridX] {
  if {$index % $::env(RESERVED_STRIDE) == 0} {
    odb::dbObstruction_create $block $reserved_layer [expr {$x - $wire / 2}] 0 [expr {$x + $wire / 2}] [um $die_height]
    incr reserved
  }
  incr index
}
puts "tracks: $reserved of $index $::env(RESERVED_LAYER) tracks reserved, the first at [expr {[lindex [$track_grid getGridX] 0] / double($dbu)}] um"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc on_track {layer_name coord} {
  set layer [$::tech findLayer $layer_name]
  set grid  [$::block findTrackGrid $layer]
  set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set target [um $coord]
  set best [lindex $lines 0]
  foreach line $lines {
    if {abs($line - $target) < abs($best - $target)} { set best $line }
  }
  return [expr {$best / double($::dbu)}]
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Names go up the edge in order, alternating over the layers given.
proc pin_column {names edge layers low high} {
  set pitch [expr {($high - $low) / ([llength $names] + 1)}]
  set index 0
  foreach name $names {
    if {[$::block findBTerm $name] eq "NULL"} { fail "no port $name" }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set y [on_track $layer [expr {$low + ($index + 1) * $pitch}]]
    set x [expr {$edge eq "west" ? 0.0 : $::die_width}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge, $layers, [format %.3f $pitch] um apart from [format %.2f $low] to [format %.2f $high] um"
}

proc south_pin {name x} {
  if {[$::block findBTerm $name] eq "NULL"} { fail "no port $name" }
  place_pin -pin_name $name -layer M5 -location [list [on_track M5 $x] 0.0] -force_to_die_boundary
}

# primitive port on the west edge, between the lane macros of both rows
set west_low  [expr {[[[lindex $row_plan(south) 0] getBBox] yMax] / double($dbu) + $::env(MACRO_HALO_Y)}]
set west_high [expr {[[[lindex $row_plan(north) 0] getBBox] yMin] / double($dbu) - $::env(MACRO_HALO_Y)}]
pin_column [concat prim_ready prim_valid [bus_bits prim_data 96]] west {M4 M6} $west_low $west_high

# chunk port on the east edge, where the rows end in channels
pin_column [concat chunk_ready chunk_valid [bus_bits chunk_data 160]] east {M4 M6} \
  [expr {$core_y0 + 0.1 * $core_height}] [expr {$core_y1 - 0.1 * $core_height}]

# Clock, reset and scan enable are at the middle of the south edge, and each
# chain's pins start at the middle of its own eighth of the die; the chain
# step moves them next to the chain's ends.
set middle [expr {$die_width / 2}]
south_pin clk    $middle
south_pin rst_n  [expr {$middle - 1.0}]
south_pin scan_en [expr {$middle + 1.0}]
set chains $::env(SCAN_CHAINS)
for {set c 0} {$c < $chains} {incr c} {
  set centre [expr {$core_x0 + ($c + 0.5) * $core_width / $chains}]
  south_pin "scan_in\[$c\]"  [expr {$centre - 0.5}]
  south_pin "scan_out\[$c\]" [expr {$centre + 0.5}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { fail "ports without a pin: $unplaced" }

save_stage $::env(FLOW_BUILD)/2_floorplan frb
