# ===========================================================================
# picture.tcl : layout picture of a stage's DEF
# ===========================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# The supply straps and the reserved-track obstructions would hide the
# cells, so this session drops them before the picture; nothing is saved.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net isSpecial]} { $net destroySWires }
}
foreach bterm [$block getBTerms] {
  if {[$bterm isSpecial]} {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
save_image -resolution 0.2 $::env(PICTURE_PNG)
