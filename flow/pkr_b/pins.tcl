source $::flow_dir/pkr/pins.tcl
