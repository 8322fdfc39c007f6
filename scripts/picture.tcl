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
read_def $::env(BUILD_DIR)/place.def
save_image -width 560 $::env(BUILD_DIR)/placed.png
