source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 3_place

# CLOCK TREE
# The slew limit is met at the slow corner, which leaves room at the others
source $flow_dir/$level/clock.tcl
estimate_parasitics -placement
if {[info exists macro_clock_gate]} {
  size_macro_clock_gates $macro_clock_gate
}
build_clock_tree $clock_max_slew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -apply_ndr half
if {[info exists macro_clock_gate]} {
  join_macro_clock_pins fakeregfile_128x64 $clock_root_buffer
}
if {[llength [info procs after_clock_tree]] > 0} {
  after_clock_tree
}

# Port budgets follow the tree, so the constraints are read again once it stands
set ::clock_tree_built 1
time_with_wires estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing [open $results/4_cts_timing.rpt w]
foreach corner $corners {
  puts $timing [format "%s setup worst %.1f ps total %.0f ps, hold worst %.1f ps total %.0f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $timing
report_clock_skew -digits 1
report_clock_min_period
report_checks -path_delay max -group_path_count 10 -format end > $results/4_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/4_cts_ends.rpt
report_cts -out_file $results/4_cts_tree.rpt
report_design_area

save_stage 4_cts
