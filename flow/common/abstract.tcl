source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage $::env(VIEW_STAGE)

# Pins keep their shapes at the edge, and the rest of each layer is closed
set lef $results/views/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# OUTLINE
# A LEF abstract has a rectangle for its outline. Around an L the writer
# closes every layer over the whole rectangle, the notch and the layers above
# ours too, which would hide the pins on the notch edges and the supply straps
# from chip integration. Each layer up to our top routing layer is closed over
# the die's own rectangles instead, and the layers above stay open.
proc die_crossings {points axis at} {
  set crossings {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x y
    lassign $next next_x next_y
    if {$axis eq "x" && $x == $next_x && ($y - $at) * ($next_y - $at) < 0} {
      lappend crossings $x
    } elseif {$axis eq "y" && $y == $next_y && ($x - $at) * ($next_x - $at) < 0} {
      lappend crossings $y
    }
  }
  return [lsort -integer $crossings]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieAreaPolygon]
set points [$die getPoints]
set rows [lsort -integer -unique [lmap point $points {lindex $point 1}]]
set die_rects {}
foreach bottom [lrange $rows 0 end-1] top [lrange $rows 1 end] {
  foreach {left right} [die_crossings $points x [expr {($bottom + $top) / 2.0}]] {
    lappend die_rects [list $left $bottom $right $top]
  }
}

# PIN ACCESS
# A signal pin that stops short of the die edge gets a channel through the
# blockage of its own layer, from the pin out to the edge that it faces. The
# channel is as wide as the pin plus, on each side, the spacing that a wide
# shape needs, since the router spaces a wire from a blockage as from metal of
# the blockage's width.
proc channel {box spacing points} {
  lassign $box x0 y0 x1 y1
  set middle_x [expr {($x0 + $x1) / 2.0}]
  set middle_y [expr {($y0 + $y1) / 2.0}]
  set ways {}
  foreach {left right} [die_crossings $points x $middle_y] {
    if {$left <= $x0 && $x1 <= $right} {
      lappend ways [list [expr {$x0 - $left}] [list $left [expr {$y0 - $spacing}] $x0 [expr {$y1 + $spacing}]]]
      lappend ways [list [expr {$right - $x1}] [list $x1 [expr {$y0 - $spacing}] $right [expr {$y1 + $spacing}]]]
    }
  }
  foreach {bottom top} [die_crossings $points y $middle_x] {
    if {$bottom <= $y0 && $y1 <= $top} {
      lappend ways [list [expr {$y0 - $bottom}] [list [expr {$x0 - $spacing}] $bottom [expr {$x1 + $spacing}] $y0]]
      lappend ways [list [expr {$top - $y1}] [list [expr {$x0 - $spacing}] $y1 [expr {$x1 + $spacing}] $top]]
    }
  }
  if {[llength $ways] == 0} {
    return ""
  }
  lassign [lindex [lsort -integer -index 0 $ways] 0] distance rect
  return [expr {$distance > 0 ? $rect : ""}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set outline [$block getDieArea]
set wide [expr {max([$outline dx], [$outline dy])}]
set channels {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$layer getSpacing $wide $wide] $points]
      if {$rect ne ""} {
        lappend channels [list [$layer getName] [[$bterm getNet] getName] $rect]
      }
    }
  }
}

# A channel must hold no metal of another net in the final layout: wires,
# vias, supply wires, other pins, obstructions or cells
proc shape_layers {shape block_via} {
  if {![$shape isVia]} {
    return [list [[$shape getTechLayer] getName]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc note_shape {owner layers rect} {
  upvar #0 window window foreign foreign
  foreach layer_name $layers {
    if {[dict exists $window $layer_name] && [overlaps $rect [dict get $window $layer_name]]} {
      dict lappend foreign $layer_name [list $owner $rect]
    }
  }
}

set window {}
foreach channel $channels {
  lassign $channel layer_name net_name rect
  lassign $rect x0 y0 x1 y1
  if {[dict exists $window $layer_name]} {
    lassign [dict get $window $layer_name] wx0 wy0 wx1 wy1
    set rect [list [expr {min($x0, $wx0)}] [expr {min($y0, $wy0)}] [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}]]
  }
  dict set window $layer_name $rect
}

set foreign {}
if {[dict size $window] > 0} {
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set owner "net [$net getName]"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        note_shape $owner [shape_layers $shape getVia] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        note_shape $owner [shape_layers $sbox getBlockVia] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        note_shape "net [[$bterm getNet] getName]" [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    note_shape obstruction [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    note_shape "cell [$inst getName]" [dict keys $window] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set openings {}
foreach channel $channels {
  lassign $channel layer_name net_name rect
  set blocking {}
  if {[dict exists $foreign $layer_name]} {
    foreach item [dict get $foreign $layer_name] {
      lassign $item owner shape_rect
      if {$owner ne "net $net_name" && [overlaps $rect $shape_rect]} {
        lappend blocking $owner
      }
    }
  }
  if {[llength $blocking] > 0} {
    puts "pin access: $net_name stays closed on $layer_name, where [join [lsort -unique $blocking] {, }] has metal"
  } else {
    dict lappend openings $layer_name $rect
  }
}
dict for {layer_name rects} $openings {
  puts "pin access: [llength $rects] channels opened on $layer_name"
}

proc subtract_rects {rects holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
      if {![overlaps $rect $hole]} {
        lappend pieces $rect
        continue
      }
      lassign $rect x0 y0 x1 y1
      set bottom [expr {max($y0, $hy0)}]
      set top [expr {min($y1, $hy1)}]
      set left [expr {max($x0, $hx0)}]
      set right [expr {min($x1, $hx1)}]
      foreach piece [list [list $x0 $y0 $x1 $bottom] [list $x0 $bottom $left $top] \
                       [list $right $bottom $x1 $top] [list $x0 $top $x1 $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
          lappend pieces $piece
        }
      }
    }
    set rects $pieces
  }
  return $rects
}

proc rect_lines {rects} {
  lmap rect $rects {
    lassign $rect left bottom right top
    format "     RECT  %s %s %s %s ;" [microns $left] [microns $bottom] [microns $right] [microns $top]
  }
}

# OBSTRUCTIONS
if {![$die isRect] || [dict size $openings] > 0} {
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set file [open $lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set written {}
  set in_obstructions 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [string trim $line] eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> layer_name]} {
      set keep [expr {[[$tech findLayer $layer_name] getRoutingLevel] <= $top_level}]
      if {$keep && [dict exists $openings $layer_name]} {
        lappend written $line {*}[rect_lines [subtract_rects $die_rects [dict get $openings $layer_name]]]
      } elseif {$keep} {
        lappend written $line {*}[rect_lines $die_rects]
      }
      continue
    } elseif {$in_obstructions} {
      continue
    }
    lappend written $line
  }
  set file [open $lef w]
  puts $file [join $written \n]
  close $file
}

# A die whose box starts off the origin (rev B, drawn in rev A's frame) keeps
# the coordinates that its GDS has. Its ORIGIN puts the placement point at the
# box's south-west corner, and SIZE is that box, not its far corner.
set box [[ord::get_db_block] getDieArea]
if {[$box xMin] != 0 || [$box yMin] != 0} {
  set file [open $lef]
  set text [read $file]
  close $file
  set shape [format "  ORIGIN %s %s ;\n  SIZE %s BY %s ;" \
    [microns [expr {-[$box xMin]}]] [microns [expr {-[$box yMin]}]] [microns [$box dx]] [microns [$box dy]]]
  if {[regsub -line {^  SIZE .*$} $text $shape text] != 1} {
    error "no SIZE line in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}
