source /opt/signoff/sdc.tcl

# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# Shift mode holds scan enable and test mode on, so every chain shifts.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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

# PORTS
# The scan data pass straight between the top's pins and the partition, so they take the top's
# own budget and its wire. Every other port keeps 45%.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.60 * 10000}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.61 * 10000}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

set other_inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_in*]]
set_input_delay {*}$outside -max [expr {0.45 * 10000}] $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# The west edge and the samples hold past the clock edge, as in functional mode
set other_outputs [delete_from_list [all_outputs] [get_ports {scan_out* edge_w_* out_*}]]
set_output_delay {*}$outside -max [expr {0.45 * 10000}] [get_ports {edge_w_* out_*}]
set_output_delay {*}$outside -min [expr {-0.005 * 10000}] [get_ports edge_w_*]
set_output_delay {*}$outside -min [expr {-0.002 * 10000}] [get_ports out_*]
set_output_delay {*}$outside -max [expr {0.45 * 10000}] $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
