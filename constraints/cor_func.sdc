source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 709 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Functional mode runs with scan and test muxes off.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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
# Each interface gives the top its share of the period, counted from the mean clock arrival at
# the registers, for the top's register, wire and repeaters. The partition keeps the rest.
set outside [at_mean_arrival clk]

# Link samples
set_input_delay {*}$outside -max [expr {0.50 * 709}] [get_ports in_*]
set_input_delay {*}$outside -min 0 [get_ports in_*]

# Edge exchange
set_input_delay {*}$outside -max [expr {0.625 * 709}] [get_ports nbr_w_*]
set_input_delay {*}$outside -min 0 [get_ports nbr_w_*]
set_input_delay {*}$outside -max [expr {0.46 * 709}] [get_ports nbr_e_*]
set_input_delay {*}$outside -min 0 [get_ports nbr_e_*]
# The top's west-going relay register beside COR 1 and the packer pipe of COR 2 are clocked
# after the partition's mean, so the west edge and the samples must hold past the clock edge.
set_output_delay {*}$outside -max [expr {0.48 * 709}] [get_ports edge_w_*]
set_output_delay {*}$outside -min [expr {-0.07 * 709}] [get_ports edge_w_*]
set_output_delay {*}$outside -max [expr {0.46 * 709}] [get_ports edge_e_*]
set_output_delay {*}$outside -min 0 [get_ports edge_e_*]

# Samples to the packer
set_output_delay {*}$outside -max [expr {0.57 * 709}] [get_ports out_*]
set_output_delay {*}$outside -min [expr {-0.02 * 709}] [get_ports out_*]

# Register bus
set register_inputs [get_ports {reg_valid reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_done reg_rdata*}]
set_input_delay {*}$outside -max [expr {0.63 * 709}] $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max [expr {0.59 * 709}] $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Reset
set_input_delay {*}$outside -max [expr {0.44 * 709}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan and static ties
# The top times scan data in shift only, and ties outer_w and outer_e, so these keep 60%.
set test_inputs [get_ports {scan_en scan_mode scan_in* outer_w outer_e}]
set_input_delay {*}$outside -max [expr {0.60 * 709}] $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max [expr {0.60 * 709}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
