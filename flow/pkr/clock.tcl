set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50
set clock_cluster_size 24

# The uplink must be valid 438 ps after the edge at the top's clock port, so
# its output registers hang on a short branch of their own and the balanced
# tree's delay is left out of that budget
proc after_clock_tree {} {
  early_branch clk [get_ports {upl_tdata* upl_tvalid upl_tlast}] 24
}
