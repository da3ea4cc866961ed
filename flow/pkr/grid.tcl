set grid_macros {fakeram_256x64}
source $flow_dir/common/partition_grid.tcl
