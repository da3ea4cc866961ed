source $::flow_dir/raja_das/balance.tcl
