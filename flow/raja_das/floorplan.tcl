# OUTLINE
# An L: the bounding box is twice as wide as high, and the north-east corner,
# 35 % of the width and half the height, is cut out. The width is set by the
# south band of rev B, three CORs with 10 um channels in 0.96 W. Rev B gives
# a west strip of that box away and keeps this frame, so its die starts at
# west_edge.
set width 715.5
set height [expr {$width / 2}]
set notch_x [expr {0.65 * $width}]
set notch_y [expr {0.5 * $height}]
set core_margin 2.16
if {![info exists west_strip]} {
  set west_strip 0.0
}
set west_edge [expr {$west_strip * $width}]
set core_west [expr {$west_edge + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list $west_edge 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height $west_edge $height] \
  -core_area [list $core_west $core_margin \
    [expr {$width - $core_margin}] $core_margin \
    [expr {$width - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
    [expr {$notch_x - $core_margin}] [expr {$height - $core_margin}] \
    $core_west [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# The platform lays tracks from the die's west edge, which in rev B lies off
# the pitches of M5 and above. They are laid again in step with x = 0 of the
# frame, where the partitions' pins meet them, over the same span.
if {$west_edge > 0} {
  set block [ord::get_db_block]
  set west [expr {round($west_edge * [$block getDbUnitsPerMicron])}]
  set east [[$block getDieArea] xMax]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns_x {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lassign [$grid getGridPatternX $index] origin count step
      set origin [expr {$origin - $west % $step}]
      if {$origin <= $west} {
        incr origin $step
      }
      lappend patterns_x [list $origin [expr {($east - $origin + $step - 1) / $step}] $step]
    }
    set patterns_y {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend patterns_y [$grid getGridPatternY $index]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns_x {
      $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns_y {
      $grid addGridPatternY {*}$pattern
    }
  }
}
snap_tracks

# REPAIR SETTINGS
disable_noise_repair

# PARTITIONS
# The south band repeats every eight strap pitches, and the top's M7 straps
# repeat every half pitch for each rail (grid.tcl), so every COR sees the
# straps at the same offsets from its origin. The offsets are symmetric about
# the middle of a COR, so the mirrored COR0 sees them too when it sits a whole
# number of pitches from COR1. Positions are on the 0.048 um grid, where the
# M4 and M5 pins of the partitions meet the tracks.
set cors [instances_of cor]
set packer [lindex [instances_of pkr] 0]
set cor_master [[[ord::get_db_block] findInst [lindex $cors 0]] getMaster]
set cor_width [microns [$cor_master getWidth]]
set cor_height [microns [$cor_master getHeight]]
set packer_width [microns [[[[ord::get_db_block] findInst $packer] getMaster] getWidth]]
set strap_pitch [snap_down [expr {($cor_width + 10.0) / 8}] 0.024]
set cor_step [expr {8 * $strap_pitch}]
set strap_offset [expr {($cor_width - 7 * $strap_pitch) / 2}]
set strip_b [expr {0.04 * $width}]

# South band: COR1, COR2 and COR3 over the link ingress strip, with the west
# channel that brings COR0's edge samples down to COR1
set south_y 25.92
set cor1_x [snap_down [expr {$strip_b + 10.0}] 0.048]
set x $cor1_x
foreach cor [lrange $cors 1 3] {
  place_macro -macro_name $cor -location [list $x $south_y] -orientation R0
  set x [expr {$x + $cor_step}]
}

# North band: COR0 mirrored, two strap pitches east of COR1, then PKR by the
# notch and CTL between COR0 and the west edge. The middle channel lies
# between the bands. PKR leaves 4 um of rows inside the core's notch edge for
# the uplink's port buffers, which otherwise stood 40 um away and sent the
# 131 uplink wires down and back up the gap; the channel to COR0 is left
# about 2.4 um wide, enough for COR0's outputs, which cross it straight.
set north_y [expr {$south_y + $cor_height + $cor_step - $cor_width}]
place_macro -macro_name [lindex $cors 0] -location [list [expr {$cor1_x + 2 * $strap_pitch}] $north_y] -orientation MY
set packer_x [snap_down [expr {$notch_x - $core_margin - 4.0 - $packer_width}] 0.048]
place_macro -macro_name $packer -location [list $packer_x $north_y] -orientation R0

# The first VDD strap lies strap_offset into COR1
set strap_start [expr {fmod($cor1_x + $strap_offset - $core_west, $strap_pitch)}]

puts [format "FLOORPLAN $level die %.3f x %.3f um from x %.3f, notch %.3f x %.3f um from x %.3f y %.3f" \
  [expr {$width - $west_edge}] $height $west_edge [expr {$width - $notch_x}] [expr {$height - $notch_y}] $notch_x $notch_y]
puts [format "STRAPS M7 every %.3f um for each rail, VDD %.3f um and VSS %.3f um into each COR" \
  [expr {$strap_pitch / 2}] $strap_offset [expr {$strap_offset + $strap_pitch / 4}]]
foreach name [concat $cors $packer] {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  puts [format "PARTITION %s at %.3f %.3f to %.3f %.3f, %s" $name \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient]]
}
