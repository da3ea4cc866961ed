source $::flow_dir/raja_das/regions.tcl
