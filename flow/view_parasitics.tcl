# ===========================================================================
# view_parasitics.tcl : SPEF of the final database per sign-off corner
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
set folder $::env(VIEWS_DIR)

# ---------------------------------------------------------------------------
# Physical views and design
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_db $::env(VIEWS_DB)

# The kit's RC file gives the cut layers their resistance, which the
# technology LEF lacks.
source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# The kit has one set of extraction rules, with one model and no corner
# scaling, so every corner's SPEF holds the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(VIEWS_SPEF_CORNERS) {
  write_spef $folder/frb_$corner.spef
  puts "views: wrote $folder/frb_$corner.spef"
}
