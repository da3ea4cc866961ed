# OUTLINE
# The height fits the north band of the top with room for its channels. The
# width is the slot the top leaves between COR0 and the notch, which the
# netlist fills to about 60 %. Rev B sets a utilization instead, and its core
# takes the nearest whole number of row pairs for it.
set die_width 143.208
set core_margin 2.16
set core_width [expr {$die_width - 2 * $core_margin}]
lassign [netlist_area] cell_area macro_area
if {[info exists utilization]} {
  set core_height [expr {0.54 * round(($cell_area + $macro_area) / $utilization / $core_width / 0.54)}]
} else {
  set core_height 113.4
}
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
snap_tracks

# ROW BANKS
# Two rows of two mirrored pairs against the north edge, each pair's pins
# facing a channel of write and read logic. Every queue writes every bank,
# so the pairs stand apart and the crossbar sits in the gap between them.
# The east strip is left to the uplink registers.
set banks [instances_of fakeram_256x64]
set bank_master [[[ord::get_db_block] findInst [lindex $banks 0]] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_channel 12.96
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_gap 14.04
set block_left [snap_down [expr {$core_margin + 6.0}] 0.054]
set row_bottom [snap_down [expr {$core_top - $bank_height}] 0.27]
foreach row {0 1} {
  set left $block_left
  foreach {west east} [lrange $banks [expr {4 * $row}] [expr {4 * $row + 3}]] {
    place_macro -macro_name $west -location [list $left $row_bottom] -orientation MY
    place_macro -macro_name $east -location [list [expr {$left + $bank_width + $bank_channel}] $row_bottom] -orientation R0
    set left [expr {$left + $pair_width + $pair_gap}]
  }
  set row_bottom [snap_down [expr {$row_bottom - $bank_height}] 0.27]
}

puts [format "FLOORPLAN $level die %.3f x %.3f um, core %.3f x %.3f um, cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
