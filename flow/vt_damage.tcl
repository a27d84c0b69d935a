# ===========================================================================
# vt_damage.tcl : a Vt result with one cell too many turned LVT
# ===========================================================================

set ::clock_tree_built 1
set stage_input $::env(VT_DAMAGE_DB)
source flow/load_corners.tcl
source flow/vt_timing.tcl
set folder $::env(VT_DAMAGE_FOLDER)

# The kept cell whose slack lies farthest under its margin is swapped and
# listed as swapped, so its paths end under the margin that it was given.
set rows [read_table $::env(VT_DAMAGE_CELLS)]
set chosen ""
foreach row $rows {
  if {[dict get $row result] ne "kept" || ![string is double -strict [dict get $row margin_ps]]} continue
  set room [expr {[dict get $row plain_slack_ps] - [dict get $row margin_ps]}]
  if {$room < 0 && ($chosen eq "" || $room < $least)} { set chosen [dict get $row instance]; set least $room }
}
if {$chosen eq ""} { error "vt damage: no kept cell under its margin" }
set inst [$block findInst $chosen]
swap_to $inst [lvt_twin [$inst getMaster]]
puts [format "vt damage: %s turned %s, %.1f ps under its margin before the swap" $chosen \
  [[$inst getMaster] getName] [expr {-$least}]]
write_db $folder/frb.odb

set input [open $::env(VT_DAMAGE_CELLS)]
set output [open $folder/vt_cells.tsv w]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq $chosen} {
    set line [join [lreplace $fields 1 2 [[$inst getMaster] getName] swapped] \t]
  }
  puts $output $line
}
close $input
close $output
