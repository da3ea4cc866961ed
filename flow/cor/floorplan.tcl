# OUTLINE
# The height lets three CORs and their channels fill the south band of the
# top, whose width is twice its height; the width follows from the starting
# utilization, but never leaves less than the bank row and room at its ends
set banks [instances_of fakeram_256x128]
set bank_master [[[ord::get_db_block] findInst [lindex $banks 0]] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_channel 12.96
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {[llength $banks] / 2 * $pair_width}]

set utilization 0.62
set core_height 143.64
set core_margin 2.16
lassign [netlist_area] cell_area macro_area
set core_width [expr {max(($cell_area + $macro_area) / $utilization / $core_height, $row_width + 24.0)}]

# The die width is kept half an M5 pitch off the 0.432 um grid, so that a copy
# mirrored about the y axis still has its south pins on the parent's M5 tracks
set die_width [expr {[snap_up [expr {$core_width + 2 * $core_margin - 0.216}] 0.432] + 0.216}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
snap_tracks

# CALIBRATION BANKS
# Pairs stand back to back, the left bank of each pair mirrored, so that both
# pin edges of a pair face one channel of bank select logic and hold buffers
set row_left [snap_down [expr {($die_width - $row_width) / 2}] 0.054]
set row_bottom [snap_down [expr {$core_top - $bank_height}] 0.27]
foreach {left right} $banks {
  place_macro -macro_name $left -location [list $row_left $row_bottom] -orientation MY
  place_macro -macro_name $right -location [list [expr {$row_left + $bank_width + $bank_channel}] $row_bottom] -orientation R0
  set row_left [expr {$row_left + $pair_width}]
}

# LINE BUFFERS
# Centred under the bank row, pins facing each other across the window logic.
# The read crossbar runs along the foot of the bank row from the second bank
# channel to the third, over the line buffers, so they stand 32 rows below the
# row; at 2.16 um that lane held M6 alone and overflowed at both channel mouths.
lassign [instances_of fakeregfile_128x64] line_west line_east
set line_master [[[ord::get_db_block] findInst $line_west] getMaster]
set line_width [microns [$line_master getWidth]]
set line_height [microns [$line_master getHeight]]
set window_channel 21.6
set crossbar_lane 8.64
set line_bottom [snap_down [expr {$row_bottom - $crossbar_lane - $line_height}] 0.27]
set line_left [snap_down [expr {$die_width / 2 - $window_channel / 2 - $line_width}] 0.054]
set line_right [expr {$line_left + $line_width + $window_channel}]
place_macro -macro_name $line_west -location [list $line_left $line_bottom] -orientation MY
place_macro -macro_name $line_east -location [list $line_right $line_bottom] -orientation R0

# The buffers' M4 pins stand 144 nm apart, half the banks' spacing. With an
# M5 track through that column the router drops every pin's via onto the one
# track and can't close, so each buffer steps out by whole sites until its
# pins lie between two M5 tracks.
while {[pin_track_clearance $line_west {rdata_out[0]} M5] < 6} {
  set line_left [expr {$line_left - 0.054}]
  [[ord::get_db_block] findInst $line_west] setPlacementStatus PLACED
  place_macro -macro_name $line_west -location [list $line_left $line_bottom] -orientation MY
}
while {[pin_track_clearance $line_east {rdata_out[0]} M5] < 6} {
  set line_right [expr {$line_right + 0.054}]
  [[ord::get_db_block] findInst $line_east] setPlacementStatus PLACED
  place_macro -macro_name $line_east -location [list $line_right $line_bottom] -orientation R0
}

# The lanes over the line buffers are kept free of cells in global placement
# alone; a hard or partial blockage would cover the taps of their rows
set scale [[ord::get_db_block] getDbUnitsPerMicron]
foreach left [list $line_left $line_right] {
  set lane [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($left * $scale)}] [expr {round(($line_bottom + $line_height) * $scale)}] \
    [expr {round(($left + $line_width) * $scale)}] [expr {round($row_bottom * $scale)}]]
  $lane setSoft
}

set core_width [expr {$die_width - 2 * $core_margin}]
puts [format "FLOORPLAN cor die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
