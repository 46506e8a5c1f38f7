set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# supply nets hidden and cell density shaded, since single cells are too small to draw at this size
save_image -width 320 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
