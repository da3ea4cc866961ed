source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/$::env(VIEW_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set corner [lindex $corners 0]

# The final stage brings its extracted parasitics; earlier ones are estimated
if {$::env(VIEW_STAGE) eq "8_final"} {
  read_spef $results/final_$corner.spef
} else {
  source $flow_dir/common/parasitics.tcl
  estimate_parasitics -placement
}

write_corner_timing_model $corner -library_name ${level}_$corner $results/views/${level}_$corner.lib
