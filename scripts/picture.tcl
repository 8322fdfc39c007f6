# ============================================================================
# picture.tcl : small picture of a placed level
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
foreach view [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}] {
  read_lef $view
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $::env(BUILD_DIR)/$stage.def

# Cells and macros without the supply grid over them, at 0.2 um a pixel,
# since smaller scales leave the cells out
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M5 false} $::env(BUILD_DIR)/placed.png
