# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps for the top's own cells. The M7 straps run over
# everything, the partitions included, at the pitch and offset that the
# floorplan derives, and land on the partitions' M6 supply pins. They are the
# top's supply pins too, where the chip's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# pdngen counts the M5 offset from the core's west edge. It is taken from x = 0
# of the frame instead, so that rev B, whose edge moved by a strip that is no
# whole number of pitches, keeps rev A's M5 straps in the channels.
set m5_offset [expr {0.3 + 5.4 * ceil($west_edge / 5.4) - $west_edge}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {round($m5_offset * 1000) / 1000.0}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Two straps of each rail in every strap pitch, so that each strap carries half
# the current between the chip's rows. The offset counts from the core's west
# edge, and where that edge leaves room for a VSS strap ahead of the first VDD
# strap (rev B), the grid starts with it.
set m7_pitch [expr {$strap_pitch / 2}]
set m7_start [expr {fmod($strap_start, $m7_pitch)}]
set m7_first POWER
if {$m7_start >= $m7_pitch / 2} {
  set m7_start [expr {$m7_start - $m7_pitch / 2}]
  set m7_first GROUND
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset $m7_start -starts_with $m7_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# No grid of their own: the core grid's M7 crosses them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cor pkr}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# CHANNEL STRAPS
# A row in a channel between two south CORs is under 6 um long, and the M5
# pitch of 5.4 um leaves it one via stack of each rail, up to 4 um from the
# row's end, where a leaf clock buffer read 1.1% of drop. Each such channel
# gets one more M5 pair over the larger of its end gaps, with the core grid's
# own vias copied from its nearest pair. pdngen can't confine a strap to part
# of the core, and a pair of full height took the ingress strip's tracks and
# missed setup on the link ingress, so the pair spans the CORs' height only.
proc add_channel_straps {} {
  set block [ord::get_db_block]
  set track [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  set south {}
  foreach name [instances_of cor] {
    set box [[$block findInst $name] getBBox]
    lappend south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set band_y [tcl::mathfunc::min {*}[lmap box $south {lindex $box 1}]]
  set south [lsort -integer -index 0 [lsearch -all -inline -index 1 -integer $south $band_y]]
  foreach west_cor [lrange $south 0 end-1] east_cor [lrange $south 1 end] {
    set channel_west [lindex $west_cor 2]
    set channel_east [lindex $east_cor 0]
    set channel_south [expr {max([lindex $west_cor 1], [lindex $east_cor 1])}]
    set channel_north [expr {min([lindex $west_cor 3], [lindex $east_cor 3])}]

    # Rails and straps of each net in the channel
    set west_gap 0
    set east_gap 0
    foreach net {VDD VSS} {
      dict set rails $net {}
      dict set straps $net {}
      dict set m6 $net {}
      foreach box [net_boxes $net] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        lassign [box_centre $box] x y
        if {$layer eq "M2" && [$box xMin] >= $channel_west && [$box xMax] <= $channel_east &&
            $y > $channel_south && $y < $channel_north} {
          dict lappend rails $net $box
        } elseif {$layer eq "M5" && $x > $channel_west && $x < $channel_east} {
          dict lappend straps $net $x
        } elseif {$layer eq "M6" && $y > $channel_south && $y < $channel_north} {
          dict lappend m6 $net $box
        }
      }
      if {[llength [dict get $rails $net]] == 0} {
        error "no $net rails in the channel at x = [microns $channel_west] um"
      }
      set rail_west [tcl::mathfunc::min {*}[lmap box [dict get $rails $net] {$box xMin}]]
      set rail_east [tcl::mathfunc::max {*}[lmap box [dict get $rails $net] {$box xMax}]]
      set fed [lsort -integer [lmap x [dict get $straps $net] {expr {$x >= $rail_west && $x <= $rail_east ? $x : [continue]}}]]
      if {[llength $fed] == 0} {
        error "no $net strap over the channel's rails at x = [microns $channel_west] um"
      }
      dict set fed_straps $net $fed
      set west_gap [expr {max($west_gap, [lindex $fed 0] - $rail_west)}]
      set east_gap [expr {max($east_gap, $rail_east - [lindex $fed end])}]
    }

    # The new pair splits the larger end gap in thirds, on the M5 tracks
    if {$west_gap >= $east_gap} {
      set shift [expr {-round(2.0 * $west_gap / 3 / $track) * $track}]
      set side 0
    } else {
      set shift [expr {round(2.0 * $east_gap / 3 / $track) * $track}]
      set side end
    }
    set stacks 0
    foreach net {VDD VSS} {
      set swire [lindex [[$block findNet $net] getSWires] 0]
      set from_x [lindex [dict get $fed_straps $net] $side]
      set x [expr {$from_x + $shift}]
      foreach box [net_boxes $net] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [lindex [box_centre $box] 0] == $from_x} {
          set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
          odb::dbSBox_create $swire [$box getTechLayer] [expr {$x - $half_width}] $channel_south \
            [expr {$x + $half_width}] $channel_north STRIPE
          break
        }
      }
      foreach box [dict get $rails $net] {
        set y [lindex [box_centre $box] 1]
        if {[lsort [copy_stack $net $from_x $y $x $y]] ne {M2 M3 M4}} {
          error "no whole $net via stack at [microns $from_x] [microns $y] um to copy"
        }
        incr stacks
      }
      foreach box [dict get $m6 $net] {
        set y [lindex [box_centre $box] 1]
        if {[$box xMin] < $x - $half_width && [$box xMax] > $x + $half_width} {
          if {"M5" ni [copy_stack $net $from_x $y $x $y]} {
            error "no $net M5 to M6 via at [microns $from_x] [microns $y] um to copy"
          }
        }
      }
    }
    puts [format "GRID channel at x = %.3f um, M5 pair moved %.3f um from x = %.3f um, %d via stacks" \
      [microns $channel_west] [microns $shift] [microns [lindex [dict get $fed_straps VSS] $side]] $stacks]
  }
}

# SHARED STRAPS
# pdngen adds an M7 strap of a rail to a channel that none of the rail's own
# straps crosses. It adds a VSS strap to rev B's west channel, which rev A
# lacks, and one east of PKR that ends with PKR's north edge, 10.8 um lower in
# rev B. The chip's grid lands on the same supply pins in both steppings, so
# both draw the union of these straps, in rev A's frame, with M6 vias wherever
# a strap of the rail crosses.
set shared_straps {
  {VSS 34.640 24.129 175.617}
  {VSS 462.288 180.729 305.217}
}

proc add_shared_straps {straps} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set m7 [[$block getTech] findLayer M7]
  foreach strap $straps {
    lassign $strap net x south north
    set x [expr {round($x * $scale)}]
    set south [expr {round($south * $scale)}]
    set north [expr {round($north * $scale)}]
    set swire [lindex [[$block findNet $net] getSWires] 0]

    # Any strap that pdngen drew here, and a via to copy
    set drawn {}
    set via ""
    set crossings {}
    foreach box [net_boxes $net] {
      if {[$box isVia]} {
        if {[[[$box getBlockVia] getBottomLayer] getName] eq "M6"} {
          set via [$box getBlockVia]
          dict set crossings [lindex [box_centre $box] 0],[lindex [box_centre $box] 1] 1
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7" && [lindex [box_centre $box] 0] == $x} {
        lappend drawn $box
      }
    }
    if {$via eq ""} {
      error "no $net M6 to M7 via to copy"
    }
    set half_width [expr {round(0.272 * $scale)}]
    foreach box $drawn {
      if {[$box yMin] < $south || [$box yMax] > $north} {
        error "$net strap at x = [microns $x] um runs beyond its shared span"
      }
    }

    # Strap, pin shape and vias over the whole span
    if {[lsearch -exact [lmap box $drawn {expr {[$box yMin] == $south && [$box yMax] == $north}}] 1] < 0} {
      odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] $south [expr {$x + $half_width}] $north STRIPE
    }
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7 && [$box xMin] == $x - $half_width} {
          odb::dbBPin_destroy $bpin
          break
        }
      }
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $m7 [expr {$x - $half_width}] $south [expr {$x + $half_width}] $north
    set vias 0
    foreach box [net_boxes $net] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set y [lindex [box_centre $box] 1]
      if {[$box xMin] <= $x - $half_width && [$box xMax] >= $x + $half_width &&
          $y > $south && $y < $north && ![dict exists $crossings $x,$y]} {
        odb::dbSBox_create $swire $via $x $y STRIPE
        incr vias
      }
    }
    puts [format "GRID shared %s strap at x = %.3f um from y = %.3f to %.3f um, %d drawn by pdngen, %d vias added" \
      $net [microns $x] [microns $south] [microns $north] [llength $drawn] $vias]
  }
}
