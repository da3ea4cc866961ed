set top_module pkr
set top_routing_layer M6
set place_density 0.70

# SCAN
set scan_chains_per_clock {clk 8}
set synchronizer_pattern ""

# ROUTING
# The straps on M6 are blockages already, so M3 to M6 keep more of their tracks
# than M2, which serves the cells' pins
set global_route_adjustments {M2 0.25 M3-M5 0.15 M6 0}
