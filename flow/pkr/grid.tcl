set grid_macros {fakeram_256x64}

# The top's VSS strap nearest the west edge lies 1.644 um inside the die, west
# of the core. The M6 straps run out to the die edges so that it lands on them,
# else the west end of each VSS strap is fed from one side over 27.85 um.
set supply_strap_extension -extend_to_boundary
source $flow_dir/common/partition_grid.tcl
