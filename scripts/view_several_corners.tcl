# Probe for the view corner check: writes a partition's fast view with the slow and fast corners
# loaded in one session, each with its own SPEF, the way the flow must not. The check is to fail
# on the file this writes. PROBE_OUT names the folder; the flow's views stay untouched.
source $::env(FLOW_DIR)/common/setup.tcl
read_db $results/8_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $results/final_$corner.spef
}
file mkdir $::env(PROBE_OUT)
write_corner_timing_model fast -library_name ${level}_fast $::env(PROBE_OUT)/${level}_fast.lib
