set top_module raja_das
set top_routing_layer M7
set place_density 0.60

# SCAN
# The top's own chains take the last scan ports; the very last one is on cfg_clk
set scan_chains_per_clock {clk 11 cfg_clk 1}
set synchronizer_pattern {*.meta$*}
