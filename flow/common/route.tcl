source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 5_grt

# DETAILED ROUTE
# A route that has not closed within the time limit stops with its markers,
# and the stage fails on them rather than waiting for an end that won't come
detailed_route_limited $route_time_limit -top_routing_layer $top_routing_layer \
  -output_drc $results/6_route_drc.rpt -verbose 1
set violations [route_finish]
check_antennas -report_file $results/6_route_antennas.rpt
report_wiring

if {$violations > 0} {
  write_db $results/6_route_failed.odb
  error "detailed route leaves $violations violations, see $results/6_route_drc.rpt"
}

# The database is written before extraction, which drops the router's patches
save_stage 6_route

# REPORTS
set_extraction_rules $platform/rcx_patterns.rules
time_with_wires extract_timing_parasitics
report_stage_timing 6_route
report_checks -path_delay max -group_path_count 10 -format end > $results/6_route_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/6_route_ends.rpt
report_clock_skew -digits 1
report_design_area
report_stage_checks 6_route 1
