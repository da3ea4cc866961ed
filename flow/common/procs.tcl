proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances whose master matches a pattern, in natural order of their names
proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Cell and macro area of the netlist in square microns
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Ports of one or more buses in bit order, least significant first
proc ordered_ports {args} {
  set names {}
  foreach pattern $args {
    set bus {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        lappend bus [list $bit $name]
      } else {
        lappend bus [list -1 $name]
      }
    }
    foreach entry [lsort -integer -index 0 $bus] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# A stretch of the south or north edge given as shares of the die's width
proc south_span {from to} {
  set width [microns [[[ord::get_db_block] getDieArea] xMax]]
  return [list [expr {$from * $width}] [expr {$to * $width}]]
}

# Spreads ports evenly along a stretch of one die edge, in the order given;
# an inner edge of an L-shaped die is named by its coordinate
proc place_pin_row {edge layer from to ports {at ""}} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  if {$count == 1} {
    set step 0.0
    set position [expr {($from + $to) / 2.0}]
  } else {
    set step [expr {($to - $from) / ($count - 1)}]
    set position $from
  }
  foreach port $ports {
    switch $edge {
      south { set location [list $position [microns [$die yMin]]] }
      north { set location [list $position [microns [$die yMax]]] }
      west  { set location [list [microns [$die xMin]] $position] }
      east  { set location [list [microns [$die xMax]] $position] }
      inner_west { set location [list $at $position] }
      inner_south { set location [list $position $at] }
    }
    if {$at eq ""} {
      place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location $location
    }
    set position [expr {$position + $step}]
  }
}

# Drivers left without a load go, back to the first net that has one
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# Registers in groups along their edge, one buffer each, hung on a net
proc hang_on_leaves {net iterms group_size name} {
  set block [ord::get_db_block]
  set located {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $iterm $x $y]
  }
  set located [lsort -integer -index 2 $located]
  set leaves 0
  for {set first 0} {$first < [llength $located]} {incr first $group_size} {
    set group [lrange $located $first [expr {$first + $group_size - 1}]]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_leaf_$leaves]
    set leaf_net [odb::dbNet_create $block ${name}_$leaves]
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $leaf_net
      remove_dangling $old
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $leaf setPlacementStatus PLACED
    incr leaves
  }
  return $leaves
}

# Clock pins of the registers behind a clock net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A short clock branch straight from the clock port to the registers that
# drive the given ports, taken off the balanced tree once it is built. A
# clock gate ahead of them moves to the branch with every register it feeds.
proc early_branch {clock_port ports group_size} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set direct {}
  set gates {}
  foreach pin [get_fanin -to $ports -startpoints_only] {
    if {![string match */CLK [get_full_name $pin]]} {
      continue
    }
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set gate ""
    while {$net ne $root} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gate $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$gate eq ""} {
      lappend direct $iterm
    } elseif {$gate ni $gates} {
      lappend gates $gate
    }
  }

  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] early_clock_root]
  [$driver findITerm A] connect $root
  set trunk [odb::dbNet_create $block early_clock_trunk]
  [$driver findITerm Y] connect $trunk
  set leaves [hang_on_leaves $trunk $direct $group_size early_clock]
  set moved [llength $direct]
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [clock_sinks $gated]
    set old [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $trunk
    remove_dangling $old
    incr leaves [hang_on_leaves $gated $sinks $group_size [$gate getName]_early]
    incr moved [llength $sinks]
  }
  lassign [[lindex [concat $direct [lmap gate $gates {$gate findITerm CLK}]] 0] getAvgXY] found x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  puts "EARLY BRANCH $moved registers behind [llength $gates] clock gates and $leaves buffers from $clock_port"
}
