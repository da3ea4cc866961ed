# CHANNEL STRAPS
# Drawn here because pdngen lays the core grid (grid.tcl) only after that file
add_channel_straps
add_shared_straps $shared_straps

# West pins keep their order when the edge moves in rev B; every other pin
# stays where it is in both steppings
set die_box [[ord::get_db_block] getDieArea]
set width [microns [$die_box xMax]]

# SOUTH EDGE
# Links 0 to 7 from west to east, none in the strip that rev B gives up
set strip_b [expr {0.04 * $width}]
set link_start [expr {$strip_b + 2.0}]
set link_span [expr {($width - 4.0 - $link_start) / 8}]
for {set link 0} {$link < 8} {incr link} {
  set from [expr {$link_start + $link * $link_span + 2.0}]
  place_pin_row south M5 $from [expr {$from + $link_span - 4.0}] \
    [ordered_ports lnk${link}_tdata* lnk${link}_tvalid lnk${link}_tlast lnk${link}_tready]
}

# The clock enters between links 3 and 4, in the middle of the ingress strip and
# below the middle channel that carries the trunk to the partitions
set clock_x [expr {$link_start + 4 * $link_span}]
place_pin_row south M5 $clock_x $clock_x [ordered_ports clk]

# WEST EDGE
# Scan to the south, then resets, strobe and register port beside CTL
place_pin_row west M4 6.0 96.0 [ordered_ports scan_in*]
place_pin_row west M4 98.0 160.0 [ordered_ports scan_out*]
place_pin_row west M4 163.0 166.0 [ordered_ports scan_en scan_mode]
place_pin_row west M4 182.0 182.0 [ordered_ports rst_n]
place_pin_row west M4 190.0 192.0 [ordered_ports cfg_clk cfg_rst_n]
place_pin_row west M4 196.0 222.0 [ordered_ports rdg_strobe rdg_angle*]
place_pin_row west M4 226.0 350.0 [ordered_ports cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*]

# NOTCH WEST EDGE
# The uplink faces PKR's own uplink pins straight across the gap. The pin
# placer takes the notch's edge for no die boundary, so it left each pin half
# beyond the edge and between M4 tracks, which the router counted as 675
# faults. The router also takes the notch for an obstruction, and a pin that
# ends on its edge breaks the end-of-line spacing to it. The pins therefore
# lie on M4 tracks and end 0.144 um (three tracks) inside the edge.
set packer [[ord::get_db_block] findInst [lindex [instances_of pkr] 0]]
set packer_y [microns [[$packer getBBox] yMin]]
set notch_x [expr {0.65 * $width}]
set uplink_ports [ordered_ports upl_tready upl_tvalid upl_tlast upl_tdata*]
set step [expr {94.0 / ([llength $uplink_ports] - 1)}]
set position [expr {$packer_y + 6.0}]
foreach port $uplink_ports {
  set y [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - 0.186}] $y]
  set position [expr {$position + $step}]
}

# Regions are drawn around the pins that they serve
source $flow_dir/$level/regions.tcl
