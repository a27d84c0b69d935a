# ===========================================================================
# view_abstract.tcl : unbloated abstract of the final database
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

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

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# The make target compares this DEF with the final one, so that every view
# is known to come from one layout.
write_def $::env(VIEWS_DB_DEF)

# ---------------------------------------------------------------------------
# Reserved-track obstructions
# ---------------------------------------------------------------------------
# The floorplan's full-height obstructions on the reserved tracks only kept
# the block's own router off them. Left in, they merge with the M7 wires
# into one shape over the whole die and close every reserved track to the
# GPU's router, so this session drops them; nothing is saved.
set reserved_layer [$tech findLayer $::env(RESERVED_LAYER)]
set dropped 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] ne $reserved_layer} continue
  odb::dbObstruction_destroy $obstruction
  incr dropped
}
if {!$dropped} { error "views: no $::env(RESERVED_LAYER) obstruction in $::env(VIEWS_DB)" }
puts "views: dropped $dropped $::env(RESERVED_LAYER) obstructions"

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# Unbloated, so each obstruction is exactly the metal it stands for. The
# post-processing covers the lower layers whole.
write_abstract_lef -bloat_factor 0 $::env(VIEWS_RAW_LEF)
puts "views: wrote $::env(VIEWS_RAW_LEF)"
