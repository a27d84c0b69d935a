# ===========================================================================
# load_corners.tcl : SS and FF views and design for late stages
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
# Timing views at SS and FF
# ---------------------------------------------------------------------------
# Setup is judged at SS and hold at both corners. The macros have only a
# typical view, which both corners read; the SDC derates it.
set corner_libraries [dict create]
foreach corner $::env(CORNERS) {
  set process $::env(CORNER_PROCESS_$corner)
  set files {}
  foreach vt $::env(ASAP7_USE_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
    lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]] 0]
  }
  lappend files $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
  dict set corner_libraries $corner $files
}

# Each corner is a scene with a mode of its own, whose constraints are read
# with TIMING_CORNER set, so that the memories are timed with that corner's
# factors, as in sign-off. Under one mode for both corners the stricter
# factors would hold the FF corner to the SS hold check of the memories,
# 79 ps against 55 ps. A session that sets one_mode, the views', keeps one
# mode over its corners, with the stricter factor of each kind.
set ::one_mode [expr {[info exists ::one_mode] && $::one_mode}]
if {$::one_mode} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach file [dict get $corner_libraries $corner] { read_liberty -corner $corner $file }
  }
} else {
  foreach file [lsort -unique [concat {*}[dict values $corner_libraries]]] { read_liberty $file }
}

# Constraints of every mode: the delays of an earlier read are taken off
# first, and behind a built tree the clock is propagated.
proc read_constraints {sdc} {
  set modes [expr {$::one_mode ? [list ""] : $::env(CORNERS)}]
  set given [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : ""}]
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
      set ::env(TIMING_CORNER) $::env(CORNER_PROCESS_$mode)
    }
    if {[llength [all_clocks]]} {
      unset_input_delay  -clock clk [all_inputs]
      unset_output_delay -clock clk [all_outputs]
    }
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  if {$given ne ""} {
    set ::env(TIMING_CORNER) $given
  } elseif {!$::one_mode} {
    unset ::env(TIMING_CORNER)
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# Behind a built tree the port budgets count from the registers' mean clock
# arrival, so the SDC is read with clock_tree_built set and the clock
# propagated.
read_db $::stage_input
if {!$::one_mode} {
  foreach corner $::env(CORNERS) {
    set_mode $corner
    define_scene $corner -mode $corner -liberty [dict get $corner_libraries $corner]
  }
}
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_CLOCK_LAYER)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
# The extractor hands its result to the timer only through SPEF, which each
# corner reads on its own. Extraction also drops the router's patches, so
# the database is saved before this.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
}

# The port budgets' reference register is chosen as the one nearest the mean
# clock arrival when the constraints are read. Chosen before extraction it
# can sit in a late branch of the tree and hide hold misses at the ports, so
# the budgets are read again once the wires are extracted, as sign-off does.
proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_constraints $::env(SDC_FILE)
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
