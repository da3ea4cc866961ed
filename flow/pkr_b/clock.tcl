source $::flow_dir/pkr/clock.tcl
