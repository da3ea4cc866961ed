set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# VIEW
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
switch $::env(IMAGE_MODE) {
  floorplan {
    # Rails and M5 straps would hide the outline, so only the upper straps show
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5} {
      gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Misc/Instances/names" visible true
  }
  placement {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  congestion {
    # The heat map needs the global router's own data, so the viewer routes
    # again here with the level's own capacity cuts
    set top_routing_layer $::env(TOP_ROUTING_LAYER)
    source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
    set_routing_layers -signal M2-$top_routing_layer
    if {![info exists global_route_adjustments]} {
      set global_route_adjustments [list M2-$top_routing_layer 0.25]
    }
    foreach {layers adjustment} $global_route_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion -congestion_iterations 10
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }
  routing {
    # Supply straps would cover the signal wires, so only those show
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
  }
}

# Without a window the view has no size, so the area is given in full
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
