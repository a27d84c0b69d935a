# ===========================================================================
# pdn.tcl : power grid from the M1 rails to the M9 supply pins
# ===========================================================================

set stage_input $::env(FLOW_BUILD)/2_floorplan/frb.odb
source flow/load.tcl

proc um {value} { return [expr {round($value * $::dbu)}] }

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# M7 straps on free tracks
# ---------------------------------------------------------------------------
# Reserved tracks repeat every RESERVED_STRIDE tracks (0.192 um), so a pitch
# and a net spacing of whole strides keep each strap on the first free track
# after a reserved one. Offsets count from the core's west edge.
set m7       [$tech findLayer M7]
set m7_lines [[$block findTrackGrid $m7] getGridX]
set stride   [expr {([lindex $m7_lines $::env(RESERVED_STRIDE)] - [lindex $m7_lines 0]) / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set core_x0  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_free [expr {[lindex $m7_lines 1] / double($dbu)}]
while {$first_free - $m7_width / 2 < $core_x0} { set first_free [expr {$first_free + $stride}] }
set m7_pitch   [expr {7 * $stride}]
set m7_offset  [expr {$first_free - $m7_width / 2 - $core_x0}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
puts "grid: M7 straps $m7_width um wide every [format %.3f $m7_pitch] um a net, first centre at [format %.3f $first_free] um"

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M8 and M9 carry no signals, so their straps are wide; the M9 straps are
# the block's supply pins. M5 straps at half the kit's pitch and M7 straps
# of each net every 1.344 um keep the static drop near 2% with 175 mW of
# macros at SS (place_report.tcl measures it).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# V6 and V8 arrays need their cuts spread, or the deck's via spacing fails.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# The macros' supply pins are M4 bars across the whole macro, so M5 straps
# at a fine pitch over each macro pick them up and join the core's M6.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# pdngen drops every M7 strap near an obstruction, although the free tracks
# keep the layer's spacing to the reserved ones, so the reserved-track
# obstructions are lifted while it runs and laid again after.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}
pdngen
foreach box $lifted {
  odb::dbObstruction_create $block $m7 {*}$box
}
puts "grid: [llength $lifted] reserved-track obstructions laid again"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# No supply shape may touch a reserved M7 track.
set reserved_lines {}
set index 0
foreach x $m7_lines {
  if {$index % $::env(RESERVED_STRIDE) == 0} { lappend reserved_lines $x }
  incr index
}
set half_wire [expr {[$m7 getWidth] / 2}]
set clashes 0
set m7_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[$sbox getTechLayer] ne $m7} continue
      incr m7_shapes
      foreach x $reserved_lines {
        if {[$sbox xMin] < $x + $half_wire && [$sbox xMax] > $x - $half_wire} { incr clashes }
      }
    }
  }
}
puts "grid: $m7_shapes M7 supply shapes, $clashes on reserved tracks"
if {$clashes} { puts stderr "pdn: $clashes supply shapes lie on reserved M7 tracks"; exit 1 }

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage $::env(FLOW_BUILD)/3_pdn frb
