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

# The calibration banks and line buffers have typical views only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# PARTITION PORTS
# Every port leaves 40% of the period to the partition and 60% to the top's wire and
# pipeline register, until the top floorplan gives measured budgets.
set outside [at_mean_arrival clk]
set port_budget [expr {0.6 * 709}]
set_input_delay {*}$outside -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# The top's measured budgets give two groups more than 60%, and sign-off times them so
set_input_delay {*}$outside -max [expr {0.625 * 709}] [get_ports nbr_w_*]
set_input_delay {*}$outside -max [expr {0.63 * 709}] [get_ports reg_*]

# SCAN CONTROLS
# scan_en and scan_mode stay free here, so that the clock gates pass edges and shift paths get hold
# repair. They switch only around shift, whose 10 ns cycle leaves 5.5 ns after the port budget;
# eight core periods less the budget above leave 5.2 ns.
set_multicycle_path -setup 8 -from [get_ports {scan_en scan_mode}]
# The hold check of those paths stays on the launching edge.
set_multicycle_path -hold 7 -from [get_ports {scan_en scan_mode}]
