# LIBRARIES
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The RTL ties scan_out low and the chains now drive it, so the ports leave both designs.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}

# SEEDED FAULT
# The negative run turns the buffer in front of one output port into an inverter, which the proof must report.
if {[info exists ::env(FLOW_FAULT_PORT)]} {
  set bterm [$block findBTerm $::env(FLOW_FAULT_PORT)]
  if {$bterm eq "NULL"} { error "EQUIV: no port $::env(FLOW_FAULT_PORT)" }
  set driver "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^BUFx\w+_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> vt]} {
    error "EQUIV: no buffer drives $::env(FLOW_FAULT_PORT)"
  }
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt]
  set buffer [[$driver getMaster] getName]
  $driver swapMaster $inverter
  puts "EQUIV fault: [$driver getName] $buffer replaced by [$inverter getName]"
}

write_verilog $::env(FLOW_OUT_NETLIST)
