source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 6_route

# EXTRACTED TIMING
set_extraction_rules_file $platform/rcx_patterns.rules
time_with_wires extract_parasitics -for_timing
report_stage_timing 7_eco_before

# REPAIR
# Only the ends that miss on extracted wires are touched. Setup keeps 10 ps
# for the gap between the router's extraction and sign-off's, and hold the
# few ps that it loses in the top's flat timing.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -few_cells
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

# REROUTE
# Nets whose pins moved lose their wires here and are routed again from
# fresh guides; every other wire stays
global_route -end_incremental
detailed_route -top_routing_layer $top_routing_layer -droute_time_limit $route_time_limit \
  -output_drc $results/7_eco_drc.rpt -verbose 1
set violations [finish_route]
check_wiring
if {$violations > 0} {
  write_db $results/7_eco_failed.odb
  error "the rerouted ECO leaves $violations violations, see $results/7_eco_drc.rpt"
}

save_stage 7_eco

# REPORTS
extract_parasitics -for_timing
report_stage_timing 7_eco
report_checks -path_delay max -group_path_count 10 -format end > $results/7_eco_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/7_eco_ends.rpt
report_design_area
report_stage_checks 7_eco 1
