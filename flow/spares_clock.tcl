# ===========================================================================
# spares_clock.tcl : clock nets and power at TT for spares
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set folder   $::env(SPARES_CLOCK_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $folder

foreach file [list $::env(SPARES_DEF) $::env(SPARES_SPEF)] {
  if {![file exists $file]} { puts stderr "spares_clock: ERROR no file $file"; exit 1 }
}

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# ---------------------------------------------------------------------------
# Timing views at TT
# ---------------------------------------------------------------------------
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
read_def $::env(SPARES_DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPARES_SPEF)
report_parasitic_annotation > $folder/annotation.txt
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Clock nets and their drivers
# ---------------------------------------------------------------------------
file delete $folder/clock_nets.txt
set drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  report_net -digits 6 [$net getName] >> $folder/clock_nets.txt
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [[$iterm getInst] getName] }
  }
}
if {![llength $drivers]} { puts stderr "spares_clock: ERROR no clock net has a driving cell"; exit 1 }

# ---------------------------------------------------------------------------
# Power of the drivers and of every spare
# ---------------------------------------------------------------------------
set drivers [lsort -unique $drivers]
set spares  [get_cells spare_*]
report_power -instances [concat [get_cells $drivers] $spares] -format json -digits 6 > $folder/power.json
report_power > $folder/power_groups.txt
set session [open $folder/session.txt w]
puts $session "period [get_property [get_clocks clk] period]"
puts $session "def $::env(SPARES_DEF)"
puts $session "spef $::env(SPARES_SPEF)"
close $session
puts "spares_clock: [llength $drivers] clock drivers and [llength $spares] spares reported,\
  period [get_property [get_clocks clk] period]"
