# ===========================================================================
# load.tcl : kit views, design and constraints for a layout stage
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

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
# Timing views at SS
# ---------------------------------------------------------------------------
# The macros have only a typical view; the SDC derates them.
foreach vt $::env(ASAP7_USE_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
  read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[info exists ::stage_input] && [string match *.odb $::stage_input]} {
  read_db $::stage_input
} else {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ---------------------------------------------------------------------------
# Stage outputs
# ---------------------------------------------------------------------------
proc save_stage {folder name} {
  file mkdir $folder
  write_db  $folder/$name.odb
  write_def $folder/$name.def
  puts "saved $folder/$name.odb and .def"
}
