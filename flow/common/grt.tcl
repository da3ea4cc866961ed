source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 4_cts

# CAPACITY
# The cut on each layer is the block's own; the placer never sees it
if {![info exists global_route_adjustments]} {
  set global_route_adjustments [list M2-$top_routing_layer 0.25]
}
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# GLOBAL ROUTE
# Congestion is not allowed, so that a gcell edge short of real tracks stops
# the stage. Edges over the cut capacity that still have free tracks are only
# reported, and left to the detailed router.
global_route -verbose -congestion_iterations 100 -congestion_report_file $results/5_grt_congestion_first.rpt
time_with_wires estimate_parasitics -global_routing
report_stage_timing 5_grt_first

# ANTENNAS
repair_antennas -jumper_only -ratio_margin 30

# TIMING REPAIR
# Edits are routed again at the end of the session, so the wires that timing
# sees stay those of the global route
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
file delete $results/5_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $results/5_grt_congestion.rpt
if {[llength [info procs after_global_route]] > 0} {
  after_global_route
}

puts "OVERFLOW [global_route_overflow $results/5_grt_congestion.rpt] tracks over the cut capacity, none short of tracks"

# REPORTS
estimate_parasitics -global_routing
report_stage_timing 5_grt
report_clock_skew -digits 1
report_design_area

save_stage 5_grt
