source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_verilog $::env(NETLIST)
link_design $top_module
read_sdc $::env(SDC)

# OUTLINE AND MACROS
source $flow_dir/$level/floorplan.tcl
source $flow_dir/common/parasitics.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

# POWER GRID
source $flow_dir/$level/grid.tcl
pdngen

# PINS
source $flow_dir/$level/pins.tcl

report_design_area
save_stage 1_floorplan
