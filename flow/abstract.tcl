set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_db $::env(FLOW_DB)

# ABSTRACT
# Every used layer is blocked over the die, so the chip routes nothing across the block.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT_LEF)
