set ::clock_tree_built 1
source flow/setup.tcl
source flow/settings.tcl
source flow/reports.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# GLOBAL ROUTE
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
write_db $::env(FLOW_OUT_GLOBAL_DB)

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack_line "ROUTE global"
report_checks -path_delay max -group_path_count 5 -format end

# FILLERS
# Fillers and decaps go in before the detailed route, so the router sees them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROW FILL AND TAPS
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set used_sites 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr used_sites [expr {[$master getWidth] / $site_width}]
  if {[string match TAPCELL* [$master getName]]} { incr taps }
}
puts "ROUTE rows filled: $used_sites of $row_sites sites, $taps taps"
if {$used_sites != $row_sites} { error "ROUTE: [expr {$row_sites - $used_sites}] row sites left empty" }

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_time_limit $route_time_limit -verbose 1
set antenna_count [check_antennas]
puts "ROUTE antenna violations: $antenna_count"

# REPORTS
set drc_count 0
if {[file exists $reports/drc.rpt]} {
  set drc_count [llength [regexp -all -inline -line {^violation type} [read [open $reports/drc.rpt]]]]
}
puts "ROUTE router violations: $drc_count"
write_db $::env(FLOW_OUT_DB)
write_def $::env(FLOW_OUT_DEF)
