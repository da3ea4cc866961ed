set top_module pkr
set top_routing_layer M6
set place_density 0.70

# SCAN
set scan_chains_per_clock {clk 4}
set synchronizer_pattern ""
