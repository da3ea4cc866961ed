# WEST EDGE
# Straight across the channel from COR0's own output pins
place_pin_row west M4 36.0 58.0 [ordered_ports cor0_valid cor0_end cor0_row* cor0_layer cor0_lanes* cor0_col* cor0_data*]

# SOUTH EDGE
# CTL and the other CORs arrive along the middle channel
place_pin_row south M5 {*}[south_span 0.02 0.05] [ordered_ports scan_in*]
place_pin_row south M5 {*}[south_span 0.06 0.22] [ordered_ports hdr_valid hdr_row* hdr_layer hdr_reading* hdr_angle* hdr_tag* hdr_errors* release_valid release_slot*]
place_pin_row south M5 {*}[south_span 0.23 0.44] [ordered_ports cor1_valid cor1_end cor1_row* cor1_layer cor1_lanes* cor1_col* cor1_data*]
place_pin_row south M5 {*}[south_span 0.45 0.66] [ordered_ports cor2_valid cor2_end cor2_row* cor2_layer cor2_lanes* cor2_col* cor2_data*]
place_pin_row south M5 {*}[south_span 0.67 0.88] [ordered_ports cor3_valid cor3_end cor3_row* cor3_layer cor3_lanes* cor3_col* cor3_data*]
place_pin_row south M5 {*}[south_span 0.89 0.92] [ordered_ports rst_n scan_en scan_mode]
place_pin_row south M5 {*}[south_span 0.93 0.95] [ordered_ports scan_out*]

# The clock enters near the south-east corner, below the uplink registers
place_pin_row south M5 {*}[south_span 0.97 0.97] [ordered_ports clk]

# EAST EDGE
# Faces the top's uplink pins on the notch
place_pin_row east M4 6.0 100.0 [ordered_ports upl_tready upl_tvalid upl_tlast upl_tdata*]
