set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(ABSTRACT)
read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# FLOORPLAN
# The die is the block's bounding box, so that the notch lies inside it and is free for wires
set master [[ord::get_db] findMaster $::env(BLOCK)]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set block [[ord::get_db_block] findInst $::env(INSTANCE)]
$block setLocation 0 0
$block setPlacementStatus FIRM

# PORTS
# Every port enters on the north edge over the notch, so that each wire crosses the notch to
# its pin on the block's notch edge
set ports [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {$term getName}]]
set from [expr {$::env(NOTCH_X) + 5.0}]
set step [expr {($width - 5.0 - $from) / ([llength $ports] - 1)}]
set x $from
foreach port $ports {
  place_pin -pin_name $port -layer M5 -location [list $x $height] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# ROUTE
set_routing_layers -signal M2-M7
# The global router counts no track across the edge of the gcell that holds a pin inside an
# obstruction, so the route goes on to detailed routing, which judges the pin access
global_route -allow_congestion
detailed_route -output_drc $::env(DRC) -verbose 1
write_def $::env(DEF)
