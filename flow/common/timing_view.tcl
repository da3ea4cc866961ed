source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/parasitics.tcl
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner $results/views/${level}_$corner.lib
