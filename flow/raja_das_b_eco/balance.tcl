source $::flow_dir/raja_das_b/balance.tcl
