# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FLOW_DEF)
# Supply nets hidden, so the cells and macros show.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} -display_option {Layers/M1 true} $::env(FLOW_IMAGE)
