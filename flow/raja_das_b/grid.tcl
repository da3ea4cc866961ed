source $::flow_dir/raja_das/grid.tcl
