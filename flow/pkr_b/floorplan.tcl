# Rev B keeps PKR's width and place, and its core shrinks to 66 % at the start
set utilization 0.66
source $::flow_dir/pkr/floorplan.tcl
