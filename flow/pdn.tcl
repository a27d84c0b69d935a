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
# The GPU draws minimum-width bus wires on every RESERVED_STRIDE-th M7 track
# from the die's west edge. A strap sits on a free track at the minimum
# width, which leaves exactly the layer's spacing to the nearest reserved
# wire; the kit's width table and its wider spacing for wide wires allow no
# broader strap between two reserved tracks. Each net has a strap every 7
# strides (1.344 um), VDD on the first free track of a gap and VSS on the
# second free track of the gap 3 strides further east.
set m7       [$tech findLayer M7]
set m7_lines [[$block findTrackGrid $m7] getGridX]
set stride   $::env(RESERVED_STRIDE)
set m7_track [expr {[lindex $m7_lines 1] - [lindex $m7_lines 0]}]
set m7_width [$m7 getWidth]
set core_x0  [[$block getCoreArea] xMin]

set first_index 1
while {[lindex $m7_lines $first_index] - $m7_width / 2 < $core_x0} { incr first_index $stride }
set first_centre [lindex $m7_lines $first_index]

# pdngen places the first strap's centre at the core's edge plus the offset.
set m7_width   [expr {$m7_width / double($dbu)}]
set m7_pitch   [expr {7 * $stride * $m7_track / double($dbu)}]
set m7_step    [expr {(3 * $stride + 1) * $m7_track / double($dbu)}]
set m7_spacing [expr {$m7_step - $m7_width}]
set m7_offset  [expr {($first_centre - $core_x0) / double($dbu)}]
puts [format "grid: M7 straps %.3f um wide every %.3f um a net, VSS %.3f um east of VDD, first centre at %.3f um" \
  $m7_width $m7_pitch $m7_step [expr {$first_centre / double($dbu)}]]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# M8 and M9 carry no signals, so their straps are wide; the M9 straps are
# the block's supply pins. M5 straps at half the kit's pitch and M7 straps
# of each net every 1.344 um keep the static drop under 2% with 175 mW of
# macros at SS (place_report.tcl measures it).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The grid builder ends each M7 strap at the outer edge of the last M8
# strap of its net, which leaves the end row of V7 cuts with no M7 beyond
# them (V7.M7.EN.1). The M7 straps therefore run to the core's edge, and the
# M8 offset keeps the end M8 straps at least 0.8 um inside it.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4  -offset 1.6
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
# Every M7 supply shape, via enclosures included, must keep the layer's
# spacing to the reserved wires.
proc reserved_gap {x1 x2} {
  global m7_lines m7_track stride half_wire reach
  set period [expr {$stride * $m7_track}]
  set x0 [lindex $m7_lines 0]
  set gap {}
  for {set j [expr {max(0, ($x1 - $reach - $x0) / $period)}]} {$x0 + $j * $period < $x2 + $reach} {incr j} {
    set x [expr {$x0 + $j * $period}]
    set distance [expr {max($x - $half_wire - $x2, $x1 - $x - $half_wire)}]
    if {$gap eq "" || $distance < $gap} { set gap $distance }
  }
  return $gap
}

set half_wire  [expr {[$m7 getWidth] / 2}]
set m7_space   [$m7 getSpacing]
set reach      [expr {$half_wire + $m7_space + $stride * $m7_track}]
set m7_shapes  0
set near       0
set worst      {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} { lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]] }
        }
      } elseif {[$sbox getTechLayer] eq $m7} {
        lappend boxes [list [$sbox xMin] [$sbox xMax]]
      }
      foreach box $boxes {
        incr m7_shapes
        set gap [reserved_gap {*}$box]
        if {$gap eq ""} continue
        if {$worst eq "" || $gap < $worst} { set worst $gap }
        if {$gap < $m7_space} { incr near }
      }
    }
  }
}
if {$worst eq ""} { puts stderr "pdn: no M7 supply shape beside a reserved track"; exit 1 }
puts "grid: $m7_shapes M7 supply shapes, $near closer than [expr {$m7_space / double($dbu)}] um to a reserved wire, the nearest [expr {$worst / double($dbu)}] um"
if {$near} { puts stderr "pdn: $near supply shapes break the spacing to the reserved M7 tracks"; exit 1 }

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

save_stage $::env(FLOW_BUILD)/3_pdn frb
