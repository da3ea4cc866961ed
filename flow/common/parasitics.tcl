source $platform/setRC.tcl

# Clock nets are routed on M4 and M5, not at the platform's blended estimate
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
