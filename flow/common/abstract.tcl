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
set die [[ord::get_db_block] getDieAreaPolygon]
if {![$die isRect]} {
  set points [$die getPoints]
  set rows [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set die_rects {}
  foreach bottom [lrange $rows 0 end-1] top [lrange $rows 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $point x y
      lassign $next next_x next_y
      if {$x == $next_x && ($y - $middle) * ($next_y - $middle) < 0} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend die_rects [format "     RECT  %s %s %s %s ;" [microns $left] [microns $bottom] [microns $right] [microns $top]]
    }
  }

  set tech [ord::get_db_tech]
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
      if {$keep} {
        lappend written $line {*}$die_rects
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
