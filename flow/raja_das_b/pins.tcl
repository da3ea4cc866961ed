source $::flow_dir/raja_das/pins.tcl
