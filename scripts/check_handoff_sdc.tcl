set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set name [file tail $sdc_file]

# CORNER LIBRARIES AND NETLIST
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design propus_sed

# CONSTRAINTS ALONE
# Any file that the constraints source is refused, because the chip receives none besides them.
rename source source_refused
proc source {args} {
  error "sources [lindex $args end], which the hand-off does not hold"
}
cd $::env(CHECK_WORK)
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$status} {
  puts "FAIL check-handoff-sdc $name: $message"
  exit 1
}
if {[regexp -line {^(Warning|Error).*$} $messages found]} {
  puts "FAIL check-handoff-sdc $name: $found"
  exit 1
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {![llength $clocks]} {
  puts "FAIL check-handoff-sdc $name: no clock"
  exit 1
}
puts "PASS check-handoff-sdc $name: read alone at $corner, clocks $clocks"
