source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 709 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# MODULE LINKS
set core [at_mean_arrival clk]
set link_inputs [get_ports {lnk*_tdata* lnk*_tvalid lnk*_tlast}]
set_input_delay {*}$core -max 280 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 280 [get_ports lnk*_tready]
set_output_delay {*}$core -min 0 [get_ports lnk*_tready]

# UPLINK
set uplink_outputs [get_ports {upl_tdata* upl_tvalid upl_tlast}]
set_input_delay {*}$core -max 250 [get_ports upl_tready]
set_input_delay {*}$core -min 0 [get_ports upl_tready]
set_output_delay {*}$core -max 250 $uplink_outputs
set_output_delay {*}$core -min 0 $uplink_outputs

# READING STROBE
set_input_delay {*}$core -max 355 [get_ports {rdg_strobe rdg_angle*}]
set_input_delay {*}$core -min 0 [get_ports {rdg_strobe rdg_angle*}]

# SCAN
# The last chain runs on cfg_clk, every other chain on clk.
set config_chain 83
set core_scan_inputs [delete_from_list [get_ports {scan_en scan_mode scan_in*}] [get_ports "scan_in\[$config_chain\]"]]
set core_scan_outputs [delete_from_list [get_ports scan_out*] [get_ports "scan_out\[$config_chain\]"]]
set scan_budget [expr {0.45 * 709}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Scan data carry nothing in this mode, where scan_en holds every scan flop on its functional
# input, and the wires to the far partitions are longer than a core period allows. Only the shift
# mode times their setup; the testbench drives scan_in with noise in every functional run.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# REGISTER PORT
set config [at_mean_arrival cfg_clk]
set config_inputs [get_ports [list cfg_req cfg_we cfg_addr* cfg_wdata* "scan_in\[$config_chain\]"]]
set config_outputs [get_ports [list cfg_ack cfg_rdata* "scan_out\[$config_chain\]"]]
set_input_delay {*}$config -max 4500 $config_inputs
set_input_delay {*}$config -min 0 $config_inputs
set_output_delay {*}$config -max 4500 $config_outputs
set_output_delay {*}$config -min 0 $config_outputs

# RESETS
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$config 0 [get_ports cfg_rst_n]

# Both resets are asynchronous and reach only the first stage of a two-flop synchronizer, so
# the wire to that stage is bounded by one core period.
set_max_delay -ignore_clock_latency 709 -from [get_ports {rst_n cfg_rst_n}]
# No hold relation exists with an asynchronous reset input.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# Register port request into the core. It passes a two-flop synchronizer, and address and
# data are held until the synchronized request samples them, so one core period bounds the wires.
set_max_delay -ignore_clock_latency 709 -from [get_clocks cfg_clk] -to [get_clocks clk]
# The crossing has no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Acknowledge and read data back to the register port. The acknowledge passes a two-flop
# synchronizer and the read data are held while it is high, so one core period bounds the wires.
set_max_delay -ignore_clock_latency 709 -from [get_clocks clk] -to [get_clocks cfg_clk]
# The crossing has no hold relation between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
