source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# PORTS ON CLK
# The last scan chain and the register port run on cfg_clk, every other port on clk.
set config_chain 83
set config_inputs [get_ports [list cfg_req cfg_we cfg_addr* cfg_wdata* "scan_in\[$config_chain\]"]]
set config_outputs [get_ports [list cfg_ack cfg_rdata* "scan_out\[$config_chain\]"]]
set resets [get_ports {rst_n cfg_rst_n}]
set core_inputs [delete_from_list [all_inputs -no_clocks] [concat $config_inputs $resets]]
set core_outputs [delete_from_list [all_outputs] $config_outputs]
set port_budget [expr {0.45 * 10000}]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# PORTS ON CFG_CLK
set config [at_mean_arrival cfg_clk]
set_input_delay {*}$config -max $port_budget $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max $port_budget $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]

# Both resets are asynchronous and reach only the first stage of a two-flop synchronizer, so
# the wire to that stage is bounded by one core period, as in functional mode.
set_max_delay -ignore_clock_latency 709 -from $resets
# No hold relation exists with an asynchronous reset input.
set_false_path -hold -from $resets

# CLOCK CROSSINGS
# Register port request into the core, bounded as in functional mode; the chains themselves
# never cross, since each runs on one clock.
set_max_delay -ignore_clock_latency 709 -from [get_clocks cfg_clk] -to [get_clocks clk]
# The crossing has no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge and read data back to the register port, bounded as in functional mode.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk] -to [get_clocks cfg_clk]
# The crossing has no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
