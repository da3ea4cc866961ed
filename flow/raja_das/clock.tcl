# RAIL ENDS WEST OF COR0
# The rows west of COR0 end more than half an M5 pitch past their last strap,
# and three leaf clock buffers there read 1.28% of drop on VDD. Placement
# moves with any edit of the grid (a pair drawn with the floorplan gave one
# that missed hold by 34 ps at the link ingress), so the pair over those rail
# ends is drawn once the cells are placed and legal.
feed_rail_ends_west_of [lindex [instances_of cor] 0] 2.0

set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_slew 50
set clock_cluster_size 24

# PARTITION CLOCK PINS
# Built as sinks of one tree, the partitions' clock pins came 290 to 355 ps
# after the edge, their registers about 230 ps later, and the top's own
# registers were balanced to 585 ps. The pins therefore leave the clock net
# before the tree is built and get branches of their own after it, delayed so
# that the registers inside see the edge when the top's registers do.
set partition_clock_pins {}
foreach name [concat [instances_of cor] [instances_of pkr]] {
  set iterm [[[ord::get_db_block] findInst $name] findITerm clk]
  $iterm disconnect
  lappend partition_clock_pins $iterm
}

# Latency of the rising edge at a pin at the slow corner, in ps
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late
  return $late
}

# Mean latency of the top's own registers, one in twenty of them
proc register_latency {} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[incr index] % 20 == 0 && ![get_property [$pin instance] is_macro]} {
      set sum [expr {$sum + [clock_arrival $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Earliest or latest delay inside a partition from its clock pin to its
# registers, as its slow timing view gives it for a 40 ps edge at the pin.
# The port registers lie near the middle of the two.
proc insertion_delay {master kind} {
  foreach lib $::env(BLOCK_LIBS_SLOW) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp [format {cell \("?%s"?\)} $master] $text] &&
        [regexp [format {%s_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $kind] $text -> values]} {
      return [lindex [split $values ,] 4]
    }
  }
  error "no $kind insertion delay for $master"
}

proc clock_buffer {master name driver_net x y} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $driver_net
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $scale)}] [expr {round($y * $scale)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc over_partition {x y} {
  foreach name [concat [instances_of cor] [instances_of pkr]] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    if {$x > [microns [$box xMin]] && $x < [microns [$box xMax]] && $y > [microns [$box yMin]] && $y < [microns [$box yMax]]} {
      return 1
    }
  }
  return 0
}

# A repeater every 90 um along a path of corner points, from a driving net,
# but none over a partition, where the leg runs on M7 to its far end; returns
# the net of the last repeater. The branches keep to M6 and M7, which took
# 60 to 110 ps off the latency at the pins in a trial global route, and
# which the estimates then count as well.
proc clock_branch {name driver_net corners} {
  set net $driver_net
  set count 0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil($length / 90.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
      if {$step < $steps && [over_partition $x $y]} {
        continue
      }
      set net [clock_buffer BUFx12f_ASAP7_75t_L ${name}_[incr count] $net $x $y]
      set_net_layers M6-M7 [get_nets [$net getName]]
    }
  }
  return $net
}

proc after_clock_tree {} {
  set block [ord::get_db_block]

  # CONTROL TREE
  # The control region runs from COR0 to the core's west and north edges and
  # keeps other cells out, so the tree builder put its whole tree in the free
  # row under the region's south edge. There about 70 buffers drew 0.8 mW from
  # 40 um of rail and read 1.5% of drop at the rail's via stacks. A tree buffer
  # that clocks only the region's cells joins the region and moves to the
  # centre of its loads, leaves first.
  set control [$block findGroup control]
  if {$control eq "NULL"} {
    error "no control region"
  }
  set joined 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
      if {[llength $loads] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set outside 0
      foreach iterm $loads {
        if {[[$iterm getInst] getGroup] ne $control} {
          set outside 1
          break
        }
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      if {$outside} {
        continue
      }
      $control addInst $inst
      $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      incr joined
      set found 1
    }
  }
  puts "CLOCK $joined tree buffers join the control region"

  set port_net [[$block findBTerm clk] getNet]
  set pin_x [microns [[[$block findBTerm clk] getBBox] xMin]]
  set south_box [[$block findInst [lindex [instances_of cor] 1]] getBBox]
  set north_box [[$block findInst [lindex [instances_of cor] 0]] getBBox]
  set strip_y [expr {[microns [$south_box yMin]] - 6.0}]
  set middle_y [expr {([microns [$south_box yMax]] + [microns [$north_box yMin]]) / 2}]

  # PARTITION BRANCHES
  # Along the ingress strip to the south CORs' pins, which face the channel
  # west of each COR; straight up over COR2 on M7 to the middle channel under
  # the pins of COR0 and PKR
  set partition_root [clock_buffer BUFx16f_ASAP7_75t_L partition_clock_root $port_net $pin_x 4.0]
  foreach iterm $::partition_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set x [microns $x]
    set y [microns $y]
    set name [[$iterm getInst] getName]
    if {$y < $middle_y} {
      set corners [list $pin_x $strip_y [expr {$x - 5.0}] $strip_y [expr {$x - 5.0}] $y]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "cor"} {
      set corners [list $pin_x $strip_y [expr {$x + 3.0}] $strip_y [expr {$x + 3.0}] $middle_y]
    } else {
      set corners [list $pin_x $strip_y $x $strip_y $x $middle_y]
    }
    set net [clock_branch ${name}_clock $partition_root $corners]
    $iterm connect $net
    dict set branches $name [list $iterm $net [lindex $corners end-1] [lindex $corners end]]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # The partitions' registers and the top's meet at the latest of them
  set target [register_latency]
  dict for {name branch} $branches {
    lassign $branch iterm
    set master [[[$iterm getInst] getMaster] getName]
    set inside [expr {([insertion_delay $master min] + [insertion_delay $master max]) / 2.0}]
    dict set inside_delay $name $inside
    set target [expr {max($target, [clock_arrival [get_pins $name/clk]] + $inside)}]
  }
  puts [format "CLOCK target arrival at the registers %.1f ps" $target]
  dict for {name branch} $branches {
    lassign $branch iterm net x y
    set goal [expr {$target - [dict get $inside_delay $name]}]
    set pads 0
    while {[clock_arrival [get_pins $name/clk]] < $goal - 8.0} {
      $iterm disconnect
      set net [clock_buffer BUFx4f_ASAP7_75t_L ${name}_clock_pad_[incr pads] $net $x $y]
      $iterm connect $net
      estimate_parasitics -placement
    }
    puts [format "CLOCK %s pin %.1f ps for %.1f ps, %d pads" $name [clock_arrival [get_pins $name/clk]] $goal $pads]
  }

  # Buffers ahead of the root of the top's own tree
  foreach iterm [$port_net getITerms] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set tree_root $iterm
    }
  }
  set pads 0
  while {[register_latency] < $target - 8.0} {
    $tree_root disconnect
    set net [clock_buffer BUFx16f_ASAP7_75t_L clock_tree_pad_[incr pads] $port_net $pin_x 6.0]
    $tree_root connect $net
    set port_net $net
    estimate_parasitics -placement
  }
  puts [format "CLOCK top registers %.1f ps, %d pads" [register_latency] $pads]
}
