# Latency of the rising edge at a pin, in ps
proc clock_arrival {pin {corner slow}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late
  return $late
}

# Mean latency of the top's own registers, one in five of them
proc register_mean {corner} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[incr index] % 5 == 0 && ![get_property [$pin instance] is_macro]} {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Delay inside a partition from its clock pin to its port registers, taken
# as the middle of the earliest and latest insertion that its timing view
# gives for a 40 ps edge. The port registers' own mean lies within 4 ps of
# it in COR and PKR, where the latest insertion was 20 ps beyond.
proc insertion_delay {master {corner slow}} {
  foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    if {[regexp [format {cell \("?%s"?\)} $master] $text] &&
        [regexp {min_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> earliest] &&
        [regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"} $text -> latest]} {
      return [expr {([lindex [split $earliest ,] 4] + [lindex [split $latest ,] 4]) / 2.0}]
    }
  }
  error "no insertion delay for $master"
}

# A buffer between a net and some of its clock pins, placed at their centre
# and in their region, which keeps other cells out
proc clock_pad {name driver_net iterms} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
  set group [[[lindex $iterms 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  set net [odb::dbNet_create $block ${name}_net]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Clock pins of the registers on the top's core ports, by the net that clocks
# them. A clock gate on a port path is left out: it always sees the edge
# ahead of the registers behind it.
proc port_register_groups {} {
  set block [ord::get_db_block]
  set pins [concat \
    [get_fanout -from [get_ports {lnk*_tdata* lnk*_tvalid lnk*_tlast rdg_*}] -endpoints_only -flat] \
    [get_fanin -to [get_ports lnk*_tready] -startpoints_only -flat]]
  set groups [dict create]
  foreach pin $pins {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
    if {$clock_pin eq ""} {
      continue
    }
    set iterm [$block findITerm [get_full_name [lindex $clock_pin 0]]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $groups [$net getName]] || $iterm ni [dict get $groups [$net getName]]} {
      dict lappend groups [$net getName] $iterm
    }
  }
  return $groups
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# The clock gate above a net, or else the buffer that drives it
proc branch_head {net} {
  set head [net_driver $net]
  set inst $head
  while {$inst ne "" && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set inst [net_driver [[clock_input $inst] getNet]]
  }
  return $head
}

# Moves a gate or buffer one buffer up the tree, which takes that buffer's
# delay off everything below it; returns 0 where no buffer is above it
proc hoist {inst} {
  set input [clock_input $inst]
  set upper [net_driver [$input getNet]]
  if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
    return 0
  }
  set old [$input getNet]
  $input disconnect
  $input connect [[$upper findITerm A] getNet]
  remove_dangling $old
  return 1
}

proc group_offset {iterms mean} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
  }
  return [expr {$sum / [llength $iterms] - $mean}]
}

proc balance_on_routed_wires {} {
  set block [ord::get_db_block]

  # PARTITION PINS
  # Pads come on or off ahead of each partition's clock pin until its
  # registers see the edge with the top's registers
  set mean [register_mean slow]
  puts [format "BALANCE top registers %.1f ps" $mean]
  foreach name [concat [instances_of cor] [instances_of pkr]] {
    set iterm [[$block findInst $name] findITerm clk]
    set goal [expr {$mean - [insertion_delay [[[$block findInst $name] getMaster] getName]]}]
    set pads 0
    for {set round 0} {$round < 12} {incr round} {
      set arrival [clock_arrival [get_pins $name/clk]]
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$arrival < $goal - 8.0} {
        clock_pad ${name}_clock_late_[incr pads] $net [list $iterm]
      } elseif {$arrival > $goal + 8.0 && [string match *_clock_* [$driver getName]] &&
                [llength [$net getITerms]] == 2} {
        set input [[$driver findITerm A] getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr pads -1
      } else {
        break
      }
      estimate_parasitics -global_routing
    }
    puts [format "BALANCE %s pin %.1f ps for %.1f ps, %+d pads" $name [clock_arrival [get_pins $name/clk]] $goal $pads]
  }

  # PORT REGISTERS
  # The port budgets count from the mean, and registers on the link and
  # strobe ports must lie within 30 ps of it. Those that the tree left early
  # get pads of their own under their leaf. Those behind a clock gate came
  # up to 100 ps late, and their gate, or else their leaf, moves up the tree.
  set groups [port_register_groups]
  set padded 0
  set hoisted 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    set mean [register_mean slow]
    set heads {}
    foreach iterms [dict values $groups] {
      set offset [group_offset $iterms $mean]
      if {$offset < -15.0} {
        clock_pad port_clock_pad_[incr padded] [[lindex $iterms 0] getNet] $iterms
        incr changed
      } elseif {$offset > 20.0} {
        set head [branch_head [[lindex $iterms 0] getNet]]
        if {$head ni $heads && [hoist $head]} {
          lappend heads $head
          incr hoisted
          incr changed
        }
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -global_routing
  }
  set offsets [lmap iterms [dict values $groups] {group_offset $iterms $mean}]
  puts [format "BALANCE port registers in %d groups, %d pads, %d moves up, %+.1f to %+.1f ps off the mean" \
    [dict size $groups] $padded $hoisted [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Pads stand in the region of the registers that they clock. Where a region
# has no room left, its pads leave it, one region at a time.
proc place_clock_pads {} {
  if {![catch {detailed_placement}]} {
    return
  }
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match port_clock_pad_* [$inst getName]] && [$inst getGroup] ne "NULL"} {
      dict lappend groups [[$inst getGroup] getName] $inst
    }
  }
  dict for {name pads} $groups {
    foreach pad $pads {
      [$pad getGroup] removeInst $pad
    }
    if {![catch {detailed_placement}]} {
      puts "BALANCE pads of region $name placed outside it"
      return
    }
  }
  detailed_placement -report_file_name $::results/5_grt_unplaced.rpt
}

# EXTRACTED WIRES
# The balance above is struck on global-route estimates, which put the top's
# registers 60 to 70 ps later than extraction does and the partitions' pins
# only 10 to 20 ps later, so every partition came 25 to 60 ps late against
# the top's registers once routed. Here each pin's pads are taken off or
# added on extracted wires, for the count that leaves the smaller error at
# the worse of the slow and fast corners.

# Error of a partition's registers against the top's mean at a corner
proc partition_error {name corner mean} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  return [expr {[clock_arrival [get_pins $name/clk] $corner] - $mean + [insertion_delay $master $corner]}]
}

# Pads that drive a partition's clock pin one after the other, the one at
# the pin first; the branch's repeaters are no pads
proc pin_pads {name} {
  set pads {}
  set net [[[[ord::get_db_block] findInst $name] findITerm clk] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp "^${name}_clock_(late|pad|routed)_" [$driver getName]]} {
      break
    }
    lappend pads $driver
    set net [[$driver findITerm A] getNet]
  }
  return $pads
}

proc pad_delay {pad corner} {
  set name [$pad getName]
  return [expr {[clock_arrival [get_pins $name/Y] $corner] - [clock_arrival [get_pins $name/A] $corner]}]
}

proc remove_pad {pad} {
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set routed_pads 0

# Chooses the change of pads at each partition pin and makes it; returns
# the number of pins changed and writes what it found to a report
proc balance_on_extracted_wires {report} {
  set block [ord::get_db_block]
  set means [dict create slow [register_mean slow] fast [register_mean fast]]
  puts $report [format "top registers %.1f ps slow, %.1f ps fast" [dict get $means slow] [dict get $means fast]]

  # A pad that drives a partition's pin carries its load, and the pad before
  # it takes over that load once it goes, so a change of pads at the pin
  # adds or takes off what a pad takes between two pads. That is the mean
  # of the pads standing away from the pins.
  set standing {}
  foreach name [concat [instances_of cor] [instances_of pkr]] {
    lappend standing {*}[lrange [pin_pads $name] 1 end]
  }
  foreach corner {slow fast} {
    set sum 0.0
    foreach pad $standing {
      set sum [expr {$sum + [pad_delay $pad $corner]}]
    }
    dict set new_pad $corner [expr {[llength $standing] > 0 ? $sum / [llength $standing] : 0.0}]
  }

  set changed 0
  foreach name [concat [instances_of cor] [instances_of pkr]] {
    set pads [pin_pads $name]
    foreach corner {slow fast} {
      set error($corner) [partition_error $name $corner [dict get $means $corner]]
      set removed($corner) [list 0.0]
      foreach pad [lrange $pads 1 end] {
        lappend removed($corner) [expr {[lindex $removed($corner) end] + [pad_delay $pad $corner]}]
      }
      if {[llength $pads] > 0} {
        lappend removed($corner) [expr {[lindex $removed($corner) end] + [dict get $new_pad $corner]}]
      }
    }
    set best 0
    set best_error [expr {max(abs($error(slow)), abs($error(fast)))}]
    for {set count [expr {-[llength $pads]}]} {$count <= 4} {incr count} {
      set worst 0.0
      foreach corner {slow fast} {
        if {$count < 0} {
          set shift [expr {-[lindex $removed($corner) [expr {-$count}]]}]
        } else {
          set shift [expr {$count * [dict get $new_pad $corner]}]
        }
        set worst [expr {max($worst, abs($error($corner) + $shift))}]
      }
      if {$worst < $best_error - 2.0} {
        set best $count
        set best_error $worst
      }
    }
    puts $report [format "%s registers %+.1f ps slow, %+.1f ps fast, %d pads, change %+d, foreseen worst %.1f ps" \
      $name $error(slow) $error(fast) [llength $pads] $best $best_error]
    if {$best < 0} {
      foreach pad [lrange $pads 0 [expr {-$best - 1}]] {
        remove_pad $pad
      }
    }
    for {set count 1} {$count <= $best} {incr count} {
      set iterm [[$block findInst $name] findITerm clk]
      clock_pad ${name}_clock_routed_[incr ::routed_pads] [$iterm getNet] [list $iterm]
    }
    if {$best != 0} {
      incr changed
    }
  }
  return $changed
}

# PORT REGISTERS ON EXTRACTED WIRES
# Sign-off holds every port register within 5% of the period (35.45 ps) of
# the port registers' own mean. The balance on the global route padded some
# groups that it saw early, and on extracted wires a few of them came out up
# to 37 ps late. A group more than 24 ps late loses the pad that drives it,
# and one more than 24 ps early gets a pad of its own. Moving a late gate up
# the tree instead overshot by as much again.
proc balance_ports_on_extracted_wires {report} {
  set groups [port_register_groups]
  set sum 0.0
  set count 0
  set averages [dict create]
  dict for {net iterms} $groups {
    set average [group_offset $iterms 0.0]
    dict set averages $net $average
    set sum [expr {$sum + $average * [llength $iterms]}]
    incr count [llength $iterms]
  }
  set mean [expr {$sum / $count}]
  set changed 0
  dict for {net iterms} $groups {
    set offset [expr {[dict get $averages $net] - $mean}]
    set driver [net_driver [[lindex $iterms 0] getNet]]
    if {$offset > 24.0 && $driver ne "" && [string match port_clock_* [$driver getName]]} {
      puts $report [format "port group %s %+.1f ps off the port mean %.1f ps, pad %s of %.1f ps taken off" \
        $net $offset $mean [$driver getName] [pad_delay $driver slow]]
      remove_pad $driver
      incr changed
    } elseif {$offset > 24.0} {
      puts $report [format "port group %s %+.1f ps off the port mean %.1f ps, no pad to take off" $net $offset $mean]
    } elseif {$offset < -24.0} {
      clock_pad port_clock_extracted_[incr changed] [[lindex $iterms 0] getNet] $iterms
      puts $report [format "port group %s %+.1f ps off the port mean %.1f ps, padded" $net $offset $mean]
    }
  }
  puts $report [format "port registers %d in %d groups, mean %.1f ps, %d groups changed" $count [dict size $groups] $mean $changed]
  return $changed
}

# Latency of the registers on each group of core ports against the mean of
# the top's registers, and of each partition's clock pin, at both corners.
# Clock gates on port paths are left out, as in the balance.
proc report_clock_ports {name} {
  set report [open $::results/${name}_clock_ports.rpt w]
  foreach corner {slow fast} {
    set latencies {}
    set index 0
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
      if {[incr index] % 10 == 0 && ![get_property [$pin instance] is_macro]} {
        lappend latencies [clock_arrival $pin $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $report [format "%s mean of the top's registers %.1f ps (min %.1f, max %.1f, %d sampled)" $corner $mean \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
    foreach {label pins} [list \
      "link inputs" [get_fanout -from [get_ports {lnk*_tdata* lnk*_tvalid lnk*_tlast}] -endpoints_only -flat] \
      "link ready" [get_fanin -to [get_ports lnk*_tready] -startpoints_only -flat] \
      "strobe and angle" [get_fanout -from [get_ports rdg_*] -endpoints_only -flat]] {
      set group {}
      foreach pin $pins {
        set inst [$pin instance]
        set clock_pin [get_pins -quiet -of_objects $inst -filter "is_clock"]
        if {[get_property $inst is_macro] || $clock_pin eq "" ||
            [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
          continue
        }
        lappend group [clock_arrival [lindex $clock_pin 0] $corner]
      }
      set group [lsort -unique -real $group]
      puts $report [format "%s %-18s %4d registers, latency %.1f to %.1f ps, off the mean %+.1f to %+.1f ps" $corner $label \
        [llength $group] [lindex $group 0] [lindex $group end] [expr {[lindex $group 0] - $mean}] [expr {[lindex $group end] - $mean}]]
    }
    foreach name [concat [instances_of cor] [instances_of pkr]] {
      puts $report [format "%s %-18s pin latency %.1f ps" $corner $name [clock_arrival [get_pins $name/clk] $corner]]
    }
  }
  close $report
}

# SURPLUS HOLD BUFFERS
# Hold repair on the global route pads paths against a balance that the
# extracted wires then move, and some uplink outputs kept eight hold buffers
# (190 ps at SS) with 105 ps of hold slack at FF while they missed setup by
# 26 ps. On every path within the setup margin, hold buffers that drive one
# load come out from the end of the path back, as long as the hold slack,
# less what they give, keeps the margin. Hold repair puts back what falls
# short.
proc remove_surplus_hold_buffers {setup_margin hold_keep report} {
  set block [ord::get_db_block]
  set names {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set hold_end [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 \
                            -endpoint_path_count 1] 0]
    if {$hold_end eq ""} {
      continue
    }
    set spare [expr {[get_property $hold_end slack] - $hold_keep}]
    set points [get_property $hold_end points]
    set chain {}
    for {set index [expr {[llength $points] - 2}]} {$index >= 1} {incr index -1} {
      set pin [get_property [lindex $points $index] pin]
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      set db_inst [$block findInst $name]
      if {![string match hold* $name] || $db_inst eq "NULL" || ![string match BUF* [[$db_inst getMaster] getName]]} {
        break
      }
      set output_net [[$db_inst findITerm Y] getNet]
      if {[llength [$output_net getITerms]] + [llength [$output_net getBTerms]] != 2} {
        break
      }
      set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] -
                       [get_property [lindex $points [expr {$index - 1}]] arrival]}]
      if {$delay > $spare} {
        break
      }
      set spare [expr {$spare - $delay}]
      if {[lsearch -exact $names $name] < 0} {
        lappend chain $name
      }
    }
    if {[llength $chain] > 0} {
      puts $report [format "%s: %d hold buffers out, setup %.1f ps, hold %.1f ps" [get_full_name $endpoint] \
        [llength $chain] [get_property $path_end slack] [get_property $hold_end slack]]
      lappend names {*}$chain
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts $report "[llength $names] surplus hold buffers removed"
  return [llength $names]
}

# SLOW GATE CLOCKS
# A clock gate high in the tree can sit at the end of a long trunk wire,
# where its clock pin sees more than the tree's slew aim and its setup time
# grows with it (88 ps at a 78 ps slew). A gate whose enable is within the
# setup margin and whose clock pin is over the aim gets a clock buffer
# beside it.
proc buffer_slow_gate_clocks {setup_margin max_slew cell report} {
  set block [ord::get_db_block]
  set gates {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set inst [$endpoint instance]
    if {$inst eq "NULL" || ![string match ICG* [get_property $inst ref_name]]} {
      continue
    }
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/CLK]
    set slew [get_property $clock_pin slew_max]
    if {$slew <= $max_slew || [lsearch -exact $gates $name] >= 0} {
      continue
    }
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $clock_pin -location [list [microns $x] [microns $y]] \
      -buffer_name gate_clock -net_name gate_clock
    puts $report [format "%s: clock pin slew %.1f ps, setup %.1f ps, buffered" $name $slew [get_property $path_end slack]]
    lappend gates $name
  }
  puts $report "[llength $gates] gate clocks buffered"
  return [llength $gates]
}

# SLOW CLOCK LEAVES
# A leaf buffer that the tree builder put in the gap beside a closed region
# can stand up to 70 um from its far registers, whose clock pins then read
# more than the clock slew limit. Such a leaf takes the first of the larger
# cells that brings every register it clocks within the limit at SS.
proc resize_slow_clock_leaves {max_slew cells report} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [$pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]] || [get_property $pin slew_max] <= $max_slew} {
      continue
    }
    set clock_iterm [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm CLK]
    set driver [net_driver [$clock_iterm getNet]]
    if {$driver ne "" && [string match clkbuf_* [$driver getName]] && [lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  foreach driver $drivers {
    set name [$driver getName]
    set before [[$driver getMaster] getName]
    set loads [get_pins -of_objects [get_nets [[[$driver findITerm Y] getNet] getName]] -filter "direction == input"]
    set slew 0.0
    foreach cell $cells {
      replace_cell $name $cell
      set slew 0.0
      foreach load $loads {
        set slew [expr {max($slew, [get_property $load slew_max])}]
      }
      if {$slew <= $max_slew} {
        break
      }
    }
    puts $report [format "%s: %s to %s, register clock slew %.1f ps" $name $before [[$driver getMaster] getName] $slew]
  }
  puts $report "[llength $drivers] clock leaves resized"
  return [llength $drivers]
}
