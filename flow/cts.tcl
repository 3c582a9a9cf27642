source flow/setup.tcl
source flow/settings.tcl
source flow/reports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES AND CELLS
set_wire_rc -clock -layers {M5 M6}
unset_dont_use $clock_buffers

# MACRO CLOCK PINS OFF
# The tree builder would give the SRAMs a shallow tree of their own, about 150 ps ahead of the registers.
# Their clock pins come off here and go back on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "CTS: [$inst getName]/$name has no clock net" }
    set peers {}
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {[regexp {^(SDF|DFF)} [[$peer getMaster] getName]]} { lappend peers $peer }
    }
    if {![llength $peers]} { error "CTS: no register shares the clock of [$inst getName]/$name" }
    lappend macro_clock_pins [list $iterm $peers]
    $iterm disconnect
  }
}
puts "CTS macro clock pins taken off: [llength $macro_clock_pins]"

# TREES
# Skew is bounded, since the builder otherwise spends it on timing.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $cts_root_buffer \
  -sink_clustering_buffer $cts_leaf_buffer -max_skew $cts_max_skew -max_slew $cts_max_slew -no_gate_clones

# MACRO CLOCK PINS ON
# Each macro gets a clock buffer of its own beside its clock pin, driven by the net that drives the leaf buffer of the nearest
# register on its gated clock. Joined to the leaf net itself, the macros came 18 to 91 ps after the register mean, from the added load.
set macro_pins [dict create]
foreach item $macro_clock_pins {
  lassign $item iterm peers
  dict lappend macro_pins [[$iterm getInst] getName] $item
}
set macro_buffers 0
dict for {macro items} $macro_pins {
  lassign [lindex $items 0] iterm peers
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance inf
  foreach peer $peers {
    lassign [$peer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm CLK] getNet]
  set leaf_driver "NULL"
  foreach other [$leaf_net getITerms] {
    if {[$other isOutputSignal]} { set leaf_driver [$other getInst] }
  }
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set source_net [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_leaf_buffer] "macro_clock_buffer_$macro_buffers"]
    set clock_net [odb::dbNet_create $block "macro_clock_$macro_buffers"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $clock_net
    set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {round($pin_x + $side * ($macro_halo + 1.0) * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr macro_buffers
  } else {
    set clock_net $leaf_net
  }
  foreach item $items {
    [lindex $item 0] connect $clock_net
  }
  puts [format "CTS %s clock on %s, nearest register %.1f um away" $macro [$clock_net getName] [expr {$best_distance / double($dbu)}]]
}
puts "CTS macro clock buffers: $macro_buffers"
global_connect

# FORWARDED CLOCK
# core_clk_out leaves from the core scan mux on the north side, so its buffer moves there and repeaters carry it to the east pin.
set forward_buffer [$block findInst u_clk_rst.u_core_clk_out_buf.u_buf]
set mux [$block findInst u_clk_rst.u_core_scan_mux.u_mux]
set out_pin [$block findBTerm core_clk_out]
if {$forward_buffer eq "NULL" || $mux eq "NULL"} { error "CTS: forwarded clock buffer or core scan mux not found" }
lassign [$mux getLocation] mux_x mux_y
$forward_buffer setLocation $mux_x [expr {$mux_y - round(2 * 0.27 * $dbu)}]
set pin_box [$out_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set span [expr {abs($pin_x - $mux_x) + abs($pin_y - $mux_y)}]
set repeaters [expr {max(1, int(ceil($span / double($forward_repeater_distance * $dbu))))}]
set net [[$forward_buffer findITerm Y] getNet]
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set share [expr {($index - 0.5) / $repeaters}]
  set x [expr {min($pin_x - 3 * $dbu, $mux_x + $share * ($pin_x - $mux_x)) / double($dbu)}]
  set y [expr {($mux_y + $share * ($pin_y - $mux_y)) / double($dbu)}]
  insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -location [list $x $y] \
    -buffer_name core_clk_out_repeater -net_name core_clk_out_wire]
  set net [[$forward_buffer findITerm Y] getNet]
}
puts "CTS core_clk_out repeaters: $repeaters over [format %.1f [expr {$span / double($dbu)}]] um"
set_dont_use $clock_buffers

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_slack_line "CTS"
report_unit_paths "CTS unit"

write_db $::env(FLOW_OUT_DB)
write_def $::env(FLOW_OUT_DEF)
