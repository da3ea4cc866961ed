source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(VIEW_STAGE)

# Pins keep their shapes at the edge, and the rest of each layer is closed
write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
