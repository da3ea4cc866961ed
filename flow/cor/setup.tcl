set top_module cor
set top_routing_layer M6
set place_density 0.70

# SCAN
set scan_chains_per_clock {clk 16}
set synchronizer_pattern ""

# ROUTING
# Global routing keeps a quarter of M2 for the pins of M1, and less of the
# layers above, which carry no cell pins and whose straps are counted as
# blockages already
set global_route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.1 M6 0.1}
