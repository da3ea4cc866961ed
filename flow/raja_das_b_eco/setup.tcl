source $::flow_dir/raja_das_b/setup.tcl
