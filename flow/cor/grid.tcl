set grid_macros {fakeram_256x128 fakeregfile_128x64}
source $flow_dir/common/partition_grid.tcl
