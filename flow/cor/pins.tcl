# WEST EDGE
# Edge exchange with the west neighbour, then the clock, then the output to
# PKR. COR0 is placed mirrored about the y axis, so there this edge faces PKR
# and the east edge faces the west channel down to COR1.
place_pin_row west M4 6.0 17.0 [ordered_ports edge_w_valid edge_w_data*]
place_pin_row west M4 19.0 30.0 [ordered_ports nbr_w_valid nbr_w_data*]
place_pin_row west M4 33.0 33.0 [ordered_ports clk]
place_pin_row west M4 36.0 58.0 [ordered_ports out_valid out_end out_row* out_layer out_lanes* out_col* out_data*]

# EAST EDGE
# Each input faces the matching output of the neighbour across the channel
place_pin_row east M4 6.0 17.0 [ordered_ports nbr_e_valid nbr_e_data*]
place_pin_row east M4 19.0 30.0 [ordered_ports edge_e_valid edge_e_data*]

# SOUTH EDGE
# Register port to the west, admitted samples to the east, which lies over COR1 for the mirrored COR0
place_pin_row south M5 {*}[south_span 0.02 0.07] [ordered_ports scan_in*]
place_pin_row south M5 {*}[south_span 0.09 0.45] [ordered_ports reg_valid reg_we reg_addr* reg_wdata* reg_done reg_rdata*]
place_pin_row south M5 {*}[south_span 0.47 0.51] [ordered_ports rst_n scan_en scan_mode outer_w outer_e]
place_pin_row south M5 {*}[south_span 0.53 0.91] [ordered_ports in_valid in_half in_flush in_row* in_layer in_col* in_lanes* in_bad* in_sample*]
place_pin_row south M5 {*}[south_span 0.93 0.98] [ordered_ports scan_out*]
