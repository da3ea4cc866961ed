source $::flow_dir/raja_das/setup.tcl

# REPAIR
# The netlist is frozen at rev A's, so repairs keep its logic
set keep_logic 1
