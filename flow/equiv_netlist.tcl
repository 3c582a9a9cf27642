# EQUIVALENCE NETLIST
# The placed netlist without the scan outputs, which the RTL holds low and the chains now drive.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(FLOW_OUT_NETLIST)
