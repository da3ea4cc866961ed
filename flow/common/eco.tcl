source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 6_route

# EXTRACTED TIMING
set_extraction_rules $platform/rcx_patterns.rules
time_with_wires extract_timing_parasitics
report_stage_timing 7_eco_before

# A level may strike its clock balance again on the extracted wires
if {[llength [info procs before_eco_repair]] > 0} {
  before_eco_repair
}

# REPAIR
# Only the ends that miss on extracted wires are touched. Setup keeps 10 ps
# for the gap between the router's extraction and sign-off's, and hold the
# few ps that it loses in the top's flat timing.
global_route -start_incremental
repair_design
repair_eco_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Shift mode shares the clocks and nearly all paths with the flow's
# constraints, but a level may repair its hold there as well. Only a miss
# is repaired, since padding there is blind to setup in functional mode.
if {[info exists shift_hold_repair] && $shift_hold_repair} {
  read_shift_constraints
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  read_flow_constraints
}
detailed_placement
check_placement -verbose

# REROUTE
# Nets whose pins moved lose their wires here and are routed again from
# fresh guides; every other wire stays
global_route -end_incremental
detailed_route_limited $route_time_limit -top_routing_layer $top_routing_layer \
  -output_drc $results/7_eco_drc.rpt -verbose 1
set violations [route_finish]
report_wiring
if {$violations > 0} {
  write_db $results/7_eco_failed.odb
  error "the rerouted ECO leaves $violations violations, see $results/7_eco_drc.rpt"
}

save_stage 7_eco

# REPORTS
extract_timing_parasitics
report_stage_timing 7_eco
report_shift_hold 7_eco
report_checks -path_delay max -group_path_count 10 -format end > $results/7_eco_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/7_eco_ends.rpt
report_design_area
report_stage_checks 7_eco 1

# A level may add reports of its own
if {[llength [info procs stage_reports]] > 0} {
  stage_reports 7_eco
}
