source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Every edge-triggered flop becomes its scan twin of the same drive and
# threshold; a flop with no twin stops the stage. The database swaps masters
# only between equal pin lists, so each flop is made anew under its own name
# and in its own placement group.
proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$group ne "NULL"} {
    $group addInst $replacement
  }
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
}

set unswappable {}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    replace_master $inst [$db findMaster SDF${edge}x${drive}_$suffix]
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend unswappable "[$inst getName] ($name)"
  }
}
if {[llength $unswappable] > 0} {
  error "no scan twin for [llength $unswappable] registers: [lrange $unswappable 0 9]"
}
puts "SCAN swapped $swapped flops"

# FIRST PLACEMENT
# Only for stitching by location; the placement stage starts afresh
global_placement -density $place_density

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# CHAINS
# Own chains take the scan ports that the netlist leaves unused: an input
# with no load and an output held constant through buffers by a tie cell
proc constant_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc free_scan_ports {} {
  set free {}
  foreach port [ordered_ports scan_in*] {
    regexp {\[(\d+)\]} $port -> bit
    set in_net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
      continue
    }
    if {[constant_driver [[[ord::get_db_block] findBTerm "scan_out\[$bit\]"] getNet]]} {
      lappend free $bit
    }
  }
  return $free
}

# Flops of one clock in n columns, each walked north on its west half and
# south on its east half, so that both ends lie near the south edge
proc chain_orders {flops count} {
  set located {}
  foreach name $flops {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    lappend located [list $name $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set orders {}
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $located [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    lappend orders [lmap entry [concat $north $south] {lindex $entry 0}]
  }
  return $orders
}

proc synchronizer_first_stage {name} {
  return [string match $::synchronizer_pattern $name]
}

# Chains of another layout of the same netlist, as its scan_chains.txt lists
# them: clock, port bit and flops in order
proc read_chains {path} {
  set stream [open $path]
  set chains {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^chain \d+ clock (\S+) length (\d+) scan_in\[(\d+)\]} $line -> clock length bit]} {
      lappend chains [list $clock $bit $length {}]
    } elseif {$line ne ""} {
      if {[llength $chains] == 0} {
        close $stream
        error "$path: flop before the first chain"
      }
      set chain [lindex $chains end]
      lset chains end 3 [concat [lindex $chain 3] [list $line]]
    }
  }
  close $stream
  return $chains
}

set free_ports [free_scan_ports]
set chains {}
foreach {clock count} $scan_chains_per_clock {
  set flops {}
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set name [get_full_name $inst]
    if {[string match SDF* [[[$block findInst $name] getMaster] getName]]} {
      lappend flops $name
    }
  }
  set chain_index [llength $chains]
  foreach order [chain_orders $flops $count] {
    if {[llength $order] > 1000} {
      error "chain of [llength $order] flops on $clock; more ports are needed"
    }

    # A chain must not end on a synchronizer's first stage, so the last flop
    # that is none moves to the end
    if {[synchronizer_first_stage [lindex $order end]]} {
      set last [expr {[llength $order] - 1}]
      while {$last > 0 && [synchronizer_first_stage [lindex $order $last]]} {
        incr last -1
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    lappend chains [list $clock [lindex $free_ports $chain_index] $order]
    incr chain_index
  }
  dict set clock_flops $clock [lsort $flops]
}

# A rev B level stitches its chains in the order of its rev A level's, on the
# same ports, so that both steppings shift the same patterns. Every chain must
# be on the same clock and every flop must be found, or the stage stops.
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) ne ""} {
  set chains {}
  set listed [dict create]
  foreach chain [read_chains $::env(SCAN_ORDER)] {
    lassign $chain clock bit length order
    if {[llength $order] != $length} {
      error "$::env(SCAN_ORDER): chain on scan_in\[$bit\] lists [llength $order] flops for $length"
    }
    if {$bit ni $free_ports} {
      error "$::env(SCAN_ORDER): scan_in\[$bit\] is not free in this netlist"
    }
    dict lappend listed $clock {*}$order
    lappend chains [list $clock $bit $order]
  }
  dict for {clock flops} $clock_flops {
    if {![dict exists $listed $clock] || [lsort [dict get $listed $clock]] ne $flops} {
      error "$::env(SCAN_ORDER): the chains on $clock do not hold exactly its [llength $flops] scan flops"
    }
  }
  puts "SCAN chains in the order of $::env(SCAN_ORDER)"
}

set report [open $results/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
  lassign $chain clock bit order
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      error "no scan flop $name for chain $chain_index"
    }
  }

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $previous
  }
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_enable
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The constant that held the output low goes with its buffers
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_dangling $tied
  }
  $scan_out connect $previous

  puts $report "chain $chain_index clock $clock length [llength $order] scan_in\[$bit\] scan_out\[$bit\]"
  puts $report [join $order "\n"]
  puts "SCAN chain $chain_index on $clock: [llength $order] flops, port bit $bit"
  incr chain_index
}
close $report

save_stage 2_scan
