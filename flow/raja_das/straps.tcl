# SUPPLY WIRE EDITS
proc net_boxes {net} {
  return [[lindex [[[ord::get_db_block] findNet $net] getSWires] 0] getWires]
}

proc box_centre {box} {
  if {[$box isVia]} {
    return [$box getViaXY]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Copy of every via and patch of a net centred on one point onto another;
# returns the bottom layers of the vias copied
proc copy_stack {net from_x from_y to_x to_y} {
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  set copied {}
  foreach box [net_boxes $net] {
    lassign [box_centre $box] x y
    if {$x != $from_x || $y != $from_y} {
      continue
    }
    if {[$box isVia]} {
      odb::dbSBox_create $swire [$box getBlockVia] $to_x $to_y [$box getWireShapeType]
      lappend copied [[[$box getBlockVia] getBottomLayer] getName]
    } elseif {[[$box getTechLayer] getName] ni {M1 M2 M5 M6}} {
      set dx [expr {$to_x - $from_x}]
      set dy [expr {$to_y - $from_y}]
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] [$box getWireShapeType]
    }
  }
  return $copied
}

# An M5 pair over the ends of the rows that stop at a partition's west halo,
# where the rows run on more than half an M5 pitch past their last strap. The
# pair splits that gap in thirds and takes the vias of the nearest strap of
# its net.
proc feed_rail_ends_west_of {inst_name halo} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set track [expr {round(0.048 * $scale)}]
  set halo [expr {round($halo * $scale)}]
  set box [[$block findInst $inst_name] getBBox]
  set edge [expr {[$box xMin] - $halo}]
  set south [expr {[$box yMin] - $halo}]
  set north [expr {[$box yMax] + $halo}]

  # Rails that end at the halo, and the nearest strap west of their ends
  foreach net {VDD VSS} {
    dict set rails $net {}
    dict set m6 $net {}
    dict set straps $net {}
    foreach wire [net_boxes $net] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      lassign [box_centre $wire] x y
      if {$layer eq "M2" && abs([$wire xMax] - $edge) <= $track && $y > $south && $y < $north} {
        dict lappend rails $net $wire
      } elseif {$layer eq "M6" && $y > $south && $y < $north && [$wire xMax] >= $edge} {
        dict lappend m6 $net $wire
      } elseif {$layer eq "M5" && $x < $edge && [$wire yMin] <= $south && [$wire yMax] >= $north} {
        dict lappend straps $net $x
      }
    }
    if {[llength [dict get $rails $net]] == 0 || [llength [dict get $straps $net]] == 0} {
      error "no $net rails ending at the west halo of $inst_name, or no strap west of them"
    }
    dict set from $net [tcl::mathfunc::max {*}[dict get $straps $net]]
  }
  set gap [expr {$edge - max([dict get $from VDD], [dict get $from VSS])}]
  if {$gap <= round(2.7 * $scale)} {
    puts [format "GRID rail ends west of %s at x = %.3f um are fed, %.3f um from a strap" \
      $inst_name [microns $edge] [microns $gap]]
    return
  }

  set shift [expr {round(2.0 * $gap / 3 / $track) * $track}]
  set stacks 0
  foreach net {VDD VSS} {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set from_x [dict get $from $net]
    set x [expr {$from_x + $shift}]
    foreach wire [net_boxes $net] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [lindex [box_centre $wire] 0] == $from_x} {
        set half_width [expr {([$wire xMax] - [$wire xMin]) / 2}]
        odb::dbSBox_create $swire [$wire getTechLayer] [expr {$x - $half_width}] $south \
          [expr {$x + $half_width}] $north STRIPE
        break
      }
    }
    foreach rail [dict get $rails $net] {
      set y [lindex [box_centre $rail] 1]
      if {[lsort [copy_stack $net $from_x $y $x $y]] ne {M2 M3 M4}} {
        error "no whole $net via stack at [microns $from_x] [microns $y] um to copy"
      }
      incr stacks
    }
    foreach wire [dict get $m6 $net] {
      set y [lindex [box_centre $wire] 1]
      if {[$wire xMin] < $x - $half_width && [$wire xMax] > $x + $half_width} {
        if {"M5" ni [copy_stack $net $from_x $y $x $y]} {
          error "no $net M5 to M6 via at [microns $from_x] [microns $y] um to copy"
        }
      }
    }
  }
  puts [format "GRID rail ends west of %s at x = %.3f um, M5 pair moved %.3f um east, %d via stacks" \
    $inst_name [microns $edge] [microns $shift] $stacks]
}
