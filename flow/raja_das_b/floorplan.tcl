# The timing block takes the west 0.04 W of the box
set west_strip 0.04
source $::flow_dir/raja_das/floorplan.tcl

# Rev A's VSS strap west of the first VDD one lies inside this core, so the
# straps start with it
if {$strap_start >= $strap_pitch / 2} {
  set strap_start [expr {$strap_start - $strap_pitch / 2}]
  set strap_first GROUND
}
