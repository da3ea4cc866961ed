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

# Worst and total slack of setup and hold at every corner, to a file of the stage
proc report_stage_timing {name} {
  set timing [open $::results/${name}_timing.rpt w]
  foreach corner $::corners {
    puts $timing [format "%s setup worst %.1f ps total %.0f ps, hold worst %.1f ps total %.0f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $timing
  puts "TIMING $name"
  puts [exec cat $::results/${name}_timing.rpt]
}

# Tracks over capacity in a congestion report of the global router
proc global_route_overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set overflow 0
  while {[gets $stream line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $stream
  return $overflow
}

# Distance in database units from a placed pin to the nearest track of a
# vertical routing layer, 0 where a track runs through the pin
proc pin_track_clearance {inst_name pin_name layer} {
  set block [ord::get_db_block]
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set low [expr {[$box xMin] - $origin}]
  set high [expr {[$box xMax] - $origin}]
  set track [expr {int(ceil(double($low) / $step)) * $step}]
  if {$track <= $high} {
    return 0
  }
  return [expr {min($low - ($track - $step), $track - $high)}]
}

# Port budgets count from the register at the clock's mean arrival, which is
# picked as the constraints are read. They are read again once the wires are
# priced, and the wires priced again for the loads that they set.
proc time_with_wires {args} {
  uplevel #0 $args
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  uplevel #0 $args
}

# Gaps in the constraints, breaks in the supply nets and, once routed, opens
# in the wires, in reports of the stage that CI's gate reads
proc report_stage_checks {stage routed} {
  check_setup -verbose -unconstrained_endpoints > $::results/${stage}_check_setup.rpt
  set checks [open $::results/${stage}_checks.rpt w]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::results/${stage}_supply_$net.rpt} message]} {
      puts $checks "supply $net fail $message"
    } else {
      puts $checks "supply $net pass"
    }
  }
  if {$routed} {
    puts $checks "wiring [report_wiring]"
  }
  close $checks
}

# Shift mode, as sign-off times it, except that scan_en stays free: the
# timer passes no edge through a clock gate whose test enable is held at 1,
# which would leave every register behind a gate untimed. Reading the flow
# constraints again restores the stage's own timing.
proc read_shift_constraints {} {
  read_sdc [string map {_flow.sdc _shift.sdc} $::env(SDC)]
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

proc read_flow_constraints {} {
  unset_case_analysis [get_ports scan_mode]
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Hold in shift mode at every corner, for the stage's report
proc report_shift_hold {name} {
  read_shift_constraints
  set report [open $::results/${name}_shift_hold.rpt w]
  foreach corner $::corners {
    puts $report [format "%s shift hold worst %.1f ps total %.0f ps" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts $report "[sta::endpoint_violation_count min] endpoints miss at some corner"
  close $report
  report_checks -path_delay min -group_path_count 10 -format end >> $::results/${name}_shift_hold.rpt
  read_flow_constraints
  puts "SHIFT HOLD $name"
  puts [exec cat $::results/${name}_shift_hold.rpt]
}

# Inputs left without a port buffer, which sign-off wants on every switching
# port, get one at their pin
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set buffered 0
  foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      lassign [$bterm getFirstPinLocation] found x y
      insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list [microns $x] [microns $y]] -buffer_name input_restored -net_name input_restored
      incr buffered
    }
  }
  puts "PORTS $buffered inputs buffered again"
  return $buffered
}

# Clock pins of the macros (clk, rclk, wclk), with the gate that drives each
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0 && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A gate in front of one macro drives a net that the tree builder leaves alone, so the gate
# itself must drive the pin within the slew aim. Each macro's gate takes the cell given.
proc size_macro_clock_gates {cell} {
  set master [[ord::get_db] findMaster $cell]
  set gates {}
  foreach iterm [macro_clock_pins] {
    set driver [clock_net_driver [$iterm getNet]]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [lsearch -exact $gates $driver] < 0} {
      lappend gates $driver
    }
  }
  foreach gate $gates {
    $gate swapMaster $master
  }
  puts "MACRO CLOCK GATES [llength $gates] sized to $cell"
  return [llength $gates]
}

# The tree builder may give the two clock pins of a line buffer a leaf each. Both pins then
# move to the first leaf's net, so that one wire from one driver clocks the read and the write
# port together, and the other leaf goes. The leaf left drives both pins and takes the cell
# given, since the one sized for a single pin gave them 67 ps of slew at SS.
proc join_macro_clock_pins {master_name leaf_cell} {
  set joined 0
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend buffers $inst
    }
  }
  foreach inst $buffers {
    set read [$inst findITerm rclk]
    set write [$inst findITerm wclk]
    set read_net [$read getNet]
    set write_net [$write getNet]
    if {$read_net eq $write_net} {
      continue
    }
    $read disconnect
    $read connect $write_net
    remove_dangling $read_net
    set leaf [clock_net_driver $write_net]
    if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]]} {
      $leaf swapMaster [[ord::get_db] findMaster $leaf_cell]
    }
    incr joined
  }
  puts "MACRO CLOCK PINS joined on $joined $master_name"
  return $joined
}
