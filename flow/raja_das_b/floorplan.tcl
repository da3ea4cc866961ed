# The timing block takes the west 0.04 W of the box
set west_strip 0.04
source $::flow_dir/raja_das/floorplan.tcl

