source $::flow_dir/raja_das/setup.tcl
