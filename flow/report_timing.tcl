# Timing of a placed database at SS, for reading by hand; no target runs it.
# Environment as for the stages: PLATFORM_DIR, FLOW_DB (the database) and FLOW_SDC.
source flow/setup.tcl

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end -corner slow
report_checks -path_delay max -corner slow -fields {slew cap fanout}
