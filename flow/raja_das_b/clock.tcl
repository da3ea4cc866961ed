source $::flow_dir/raja_das/clock.tcl
