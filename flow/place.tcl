source flow/setup.tcl
source flow/settings.tcl
source flow/scan.tcl
set block [ord::get_db_block]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
write_db $::env(FLOW_OUT_GLOBAL_DB)

# SCAN CHAINS
set lengths [stitch_scan_chains $block $core_chains]
puts "PLACE scan chain lengths: $lengths"
global_connect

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

write_db $::env(FLOW_OUT_DB)
write_def $::env(FLOW_OUT_DEF)
