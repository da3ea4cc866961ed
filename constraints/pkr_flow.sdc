source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The row banks have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PARTITION PORTS
# Every port but the uplink leaves 40% of the period to the partition and 60% to the top's
# wire and pipeline register, until the top floorplan gives measured budgets.
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * 709}]
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# UPLINK
# The uplink pins lie a few um from the top's own, so PKR takes the top's 250 ps and the
# top's port buffer and wire. In the top's placed layout these are 41 ps in and 44 to 45 ps
# out at SS, so 45 ps is added both ways. The lines replace the maximum delays above.
set uplink_budget [expr {250 + 45}]
set_input_delay {*}$outside -max $uplink_budget [get_ports upl_tready]
set_output_delay {*}$outside -max $uplink_budget [get_ports {upl_tdata* upl_tvalid upl_tlast}]

# SCAN CONTROLS
# scan_en and scan_mode stay free here, so that the clock gates pass edges and shift paths get hold
# repair. They switch only around shift, whose 10 ns cycle leaves 5.5 ns after the port budget;
# eight core periods less the budget above leave 5.2 ns.
set_multicycle_path -setup 8 -from [get_ports {scan_en scan_mode}]
# The hold check of those paths stays on the launching edge.
set_multicycle_path -hold 7 -from [get_ports {scan_en scan_mode}]
