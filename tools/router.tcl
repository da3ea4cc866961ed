# FLOORPLAN
# The kit's track script lays every layer's tracks from the die's origin.
# align_tracks moves those that miss the cells' pins or lie too near the
# rails into step with the rows, and leaves the others.
proc snap_tracks {} {
  align_tracks
}

# The router's repair buffers nets against noise from switching neighbours.
# At the top it put 12,000 buffers on the long M7 wires over the partitions
# at global route, in the channels, where they overflowed. No sign-off limit
# asks for it, so the top turns it off.
proc disable_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# PLACEMENT
# Fanout limit that every repair keeps
proc set_repair_max_fanout {fanout} {
  set_opt_config -default_max_fanout $fanout
}

# Repairs size, buffer and clone cells, and leave the netlist's logic as it
# is: no cone is built anew, no pin swapped and no inverter dropped
proc keep_netlist_logic {} {
  set_opt_config -keep_logic 1
}

# CLOCK TREE
# Slew aim at the registers' clock pins
proc build_clock_tree {max_slew args} {
  clock_tree_synthesis {*}$args -max_slew $max_slew
}

# ROUTING
# The detailed route stops after time_limit seconds of wall time, with its
# violations left in place
proc detailed_route_limited {time_limit args} {
  detailed_route {*}$args -droute_time_limit $time_limit
}

# Mends the markers that the detailed route left and opens rings of wire;
# returns the count of violations that remain
proc route_finish {} {
  return [finish_route]
}

# Opens, dead ends, rings and joints of the routed metal; returns the count
proc report_wiring {} {
  return [check_wiring]
}

# Counts the rule violations of the routed design into a report and routes
# nothing; detailed_route_num_drvs then gives the count
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report
}

# Routing layers of a net, which the routers and repairs keep to, also for
# the nets behind buffers put in later
proc set_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# EXTRACTION
proc set_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# The parasitics go to the timer alone, without a list of couplings, and
# faults of the layout only warn
proc extract_timing_parasitics {} {
  extract_parasitics -for_timing
}

# ECO
# Setup repair on routed wires, cut to the steps that change a few cells at
# a time, each of them timed
proc repair_eco_timing {args} {
  repair_timing {*}$args -few_cells
}

# VIEWS
proc write_corner_timing_model {corner args} {
  write_timing_model -corner $corner {*}$args
}

# GDS
# The design goes into one file with its cells' layouts, copied unchanged.
# Cells whose names match allow_empty may have no layout.
proc write_merged_gds {tech cell_layouts allow_empty file} {
  write_gds -tech $tech -cells $cell_layouts -allow_empty $allow_empty $file
}

# FLAT TIMING
# Links the hierarchy from Liberty alone and returns 0, linking nothing,
# where a cell is in no library, instead of leaving it an empty box
proc link_design_complete {top} {
  return [link_design -hier -no_black_boxes $top]
}
