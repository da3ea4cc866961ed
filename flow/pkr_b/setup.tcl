source $::flow_dir/pkr/setup.tcl

# REPAIR
# The netlist is frozen at rev A's, so repairs keep its logic
set keep_logic 1
