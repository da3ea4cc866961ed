source $::flow_dir/pkr/setup.tcl
