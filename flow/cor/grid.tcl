# The line buffers draw the most current of any cell, and each is fed only
# from the M7 crossings that the top's straps make, 13 um to either side for
# VSS. With 0.288 um straps VSS dropped 3.05% at the west buffer (limit 2%),
# most of it along M6, so COR's M6 straps are twice as wide.
set supply_strap_width 0.544
set grid_macros {fakeram_256x128}
source $flow_dir/common/partition_grid.tcl

# LINE BUFFERS
# A buffer is narrower than two strap pitches, so a single M5 pair of the
# core grid crosses it; straps of its own, three to a pitch, share its
# current among more vias down to its M4 rails
define_pdn_grid -name line_buffers -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid line_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid line_buffers -layers {M4 M5}
add_pdn_connect -grid line_buffers -layers {M5 M6}
