source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 2_scan

# REPAIR SETTINGS
# The fanout limit also gives scan_en its buffer tree
set_repair_max_fanout 24

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic
buffer_ports

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
if {[llength [info procs after_placement]] > 0} {
  after_placement
}

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing [open $results/3_place_timing.rpt w]
puts $timing [format "slow setup worst %.1f ps total %.0f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
close $timing
report_worst_slack -max -digits 1
report_tns -digits 0
report_checks -path_delay max -group_path_count 10 -format end > $results/3_place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $results/3_place_path.rpt
report_design_area
report_stage_checks 3_place 0

save_stage 3_place
