source $::flow_dir/pkr/grid.tcl
