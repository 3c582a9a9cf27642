source flow/setup.tcl
source flow/settings.tcl
source flow/scan.tcl
source flow/reports.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $::env(FLOW_OUT_GLOBAL_DB)

# SCAN CHAINS
set lengths [stitch_scan_chains $block $core_chains]
puts "PLACE scan chain lengths: $lengths"
global_connect

# PORT BUFFERS
# core_clk_out is held out, because its path must stay SLVT and gets its own repeaters after the tree.
set forwarded_net [[$block findBTerm core_clk_out] getNet]
$forwarded_net setDoNotTouch 1
buffer_ports
$forwarded_net setDoNotTouch 0

# Inputs that port buffering passes by (core_rst_n among them) get a buffer of their own; clock inputs stay unbuffered.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_buffer_net
  incr port_buffers
}
puts "PLACE inputs buffered apart from port buffering: $port_buffers"

# Repair takes a port buffer out again where the pin's own budget is loose, as on
# core_rst_n, so every data input's buffer is kept.
set kept_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  $buffer setDoNotTouch 1
  incr kept_buffers
}
puts "PLACE input buffers kept from repair: $kept_buffers"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_slack_line "PLACE"
report_unit_paths "PLACE unit"

write_db $::env(FLOW_OUT_DB)
write_def $::env(FLOW_OUT_DEF)
