source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

# START
# Rev B's final database, fill included, with its own constraints
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/parasitics.tcl
set block [ord::get_db_block]

# Gates that drive a net, and the nets read by a gate
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Nets up to depth gates before a register's D pin, registers excluded
proc d_cone {register depth} {
  set frontier [list [[$register findITerm D] getNet]]
  set cone {}
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      set gate [driver_of $net]
      if {$gate eq "" || [regexp {^(SDF|DFF|ICG)} [[$gate getMaster] getName]]} {
        continue
      }
      foreach input [input_nets $gate] {
        if {[lsearch -exact $cone [$input getName]] < 0} {
          lappend cone [$input getName]
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $cone
}

proc id_register {bit} {
  set register [[ord::get_db_block] findInst "u_register_file.local_value\[$bit\]\$_DFFE_PP_"]
  if {$register eq "NULL"} {
    error "no register for bit $bit of the ID word"
  }
  return $register
}

# ID WORD DECODE
# The upper half of the ID word (0x5244) is set only by the ID word and the
# fill word, so the ID word's decode is among the nets that every set bit of
# it reads and no clear bit does. Of those, the decode is the net that the
# address register alone drives, low at 0x8000 and high at each address one
# bit away, which the cells' functions give.
set shared {}
set cleared {}
set first 1
for {set bit 16} {$bit < 32} {incr bit} {
  set cone [d_cone [id_register $bit] 3]
  if {!((0x5244 >> ($bit - 16)) & 1)} {
    lappend cleared {*}$cone
  } elseif {$first} {
    set shared $cone
    set first 0
  } else {
    set kept {}
    foreach name $shared {
      if {[lsearch -exact $cone $name] >= 0} {
        lappend kept $name
      }
    }
    set shared $kept
  }
}
set candidates {}
foreach name $shared {
  if {[lsearch -exact $cleared $name] < 0} {
    lappend candidates $name
  }
}

proc address_net {bit} {
  set register [[ord::get_db_block] findInst "u_register_file.address\[$bit\]\$_DFFE_PP_"]
  if {$register eq "NULL"} {
    error "no register for bit $bit of the address"
  }
  return [[$register findITerm QN] getNet]
}

proc net_value {net} {
  global net_values
  set name [$net getName]
  if {[info exists net_values($name)]} {
    return $net_values($name)
  }
  set gate [driver_of $net]
  if {$gate eq "" || [regexp {^(SDF|DFF|ICG)} [[$gate getMaster] getName]]} {
    error "$name reads more than the address register"
  }
  set output ""
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq $net} {
      set output [[$iterm getMTerm] getName]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [list [[$iterm getMTerm] getName] [net_value [$iterm getNet]]]
    }
  }
  set function [get_property [lindex [get_lib_pins */[[$gate getMaster] getName]/$output] 0] function]

  # longer pin names first, so that A1 is not read as A
  set map {}
  foreach input [lsort -decreasing -command {apply {{a b} {expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}}}} $inputs] {
    lappend map {*}$input
  }
  set net_values($name) [expr [string map [concat $map {* && + ||}] $function]]
  return $net_values($name)
}

# The flops give QN, so each address net carries the bit's complement
proc value_at {net address} {
  global net_values
  array unset net_values
  for {set bit 0} {$bit < 16} {incr bit} {
    set net_values([[address_net $bit] getName]) [expr {!(($address >> $bit) & 1)}]
  }
  return [net_value $net]
}

set id_decode {}
foreach name $candidates {
  set net [$block findNet $name]
  if {[catch {value_at $net 0x8000} selected] || $selected} {
    continue
  }
  set others 1
  for {set bit 0} {$bit < 16} {incr bit} {
    if {![value_at $net [expr {0x8000 ^ (1 << $bit)}]]} {
      set others 0
    }
  }
  if {$others} {
    lappend id_decode $name
  }
}
if {[llength $id_decode] != 1} {
  error "the ID word's decode is not one net: [llength $id_decode] of $candidates"
}
set id_decode [$block findNet [lindex $id_decode 0]]
puts "ECO ID word decode [$id_decode getName], low for the ID word, driven by [[driver_of $id_decode] getName]"

# STEPPING BIT
# Bit 8 of the ID word is 0 for rev A. Its register takes, in the decode
# cycle, the inverse of an AND of select terms, each low where its word is
# selected and its bit set. One more term, the ID word's decode, sets the bit
# for the ID word alone. It goes on the AND's input from the two-term group,
# the shortest branch of the select tree.
set register [id_register 8]
set select_gate [driver_of [[$register findITerm D] getNet]]
set term_and ""
foreach net [input_nets $select_gate] {
  set gate [driver_of $net]
  if {$gate ne "" && [string match AND5* [[$gate getMaster] getName]]} {
    lappend term_and $gate
  }
}
if {[llength $term_and] != 1} {
  error "bit 8's select gate [$select_gate getName] reads [llength $term_and] AND5 gates, not one"
}
set term_and [lindex $term_and 0]
set term_pin ""
foreach iterm [$term_and getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set gate [driver_of [$iterm getNet]]
    if {$gate ne "" && [string match OA22x* [[$gate getMaster] getName]]} {
      lappend term_pin $iterm
    }
  }
}
if {[llength $term_pin] != 1} {
  error "[$term_and getName] has [llength $term_pin] inputs from an OA22 gate, not one"
}
set term_pin [lindex $term_pin 0]
set group_net [$term_pin getNet]
puts "ECO bit 8: [$register getName] <- [$select_gate getName] <- [$term_and getName]/[[$term_pin getMTerm] getName] <- [$group_net getName]"

global_route -start_incremental

set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] eco_id_stepping]
set stepping_net [odb::dbNet_create $block eco_id_stepping_term]
$term_pin disconnect
[$gate findITerm A] connect $group_net
[$gate findITerm B] connect $id_decode
[$gate findITerm Y] connect $stepping_net
$term_pin connect $stepping_net
set changed_nets [list $group_net $id_decode $stepping_net]

# PLACEMENT
# The new gate takes the place of the fill cell nearest its load that is wide
# enough, and the fill takes the rest of that gap after routing. Every other
# cell is locked while the placer legalizes the new one.
set width [[$gate getMaster] getWidth]
lassign [$term_and getLocation] load_x load_y
set nearest ""
set best 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set fill 0
  foreach pattern $filler_cells {
    if {[string match $pattern [$master getName]]} {
      set fill 1
    }
  }
  if {!$fill || [$master getWidth] < $width} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $load_x) + abs($y - $load_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
if {$nearest eq ""} {
  error "no fill cell as wide as [[$gate getMaster] getName]"
}
lassign [$nearest getLocation] x y
set orient [$nearest getOrient]
puts "ECO [$gate getName] replaces fill [$nearest getName] ([[$nearest getMaster] getName]) at [microns $x] [microns $y], [microns $best] um from [$term_and getName]"
odb::dbInst_destroy $nearest

# A region keeps other cells out of its boxes, so the gate joins its load's
set group [$term_and getGroup]
if {$group ne "NULL"} {
  $group addInst $gate
  puts "ECO [$gate getName] joins region [$group getName]"
}
$gate setOrient $orient
$gate setLocation $x $y
$gate setPlacementStatus PLACED

set held {}
foreach inst [$block getInsts] {
  if {$inst ne $gate} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach entry $held {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
lassign [$gate getLocation] placed_x placed_y
puts "ECO [$gate getName] placed at [microns $placed_x] [microns $placed_y]"
global_connect

# REROUTE
# The three nets lose their wires and are routed again from fresh guides;
# every other wire stays
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route_limited $route_time_limit -top_routing_layer $top_routing_layer \
  -output_drc $results/eco_drc.rpt -verbose 1
set violations [route_finish]
report_wiring
if {$violations > 0} {
  write_db $results/eco_failed.odb
  error "the ECO's route leaves $violations violations, see $results/eco_drc.rpt"
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_routing_rules $results/8_final_drc.rpt
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "fill leaves $violations violations, see $results/8_final_drc.rpt"
}

save_stage 8_final
file copy -force $results/8_final.def $results/final.def

# GDS
# As in the final stage: kit cells stay instances of the kit's layouts, and
# the partitions' trees come from their own GDS by the merge
set cell_layouts [lsort [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]]
set blocks {}
set block_layouts {}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  if {$lef ne ""} {
    foreach master [[[ord::get_db] findLib [file rootname [file tail $lef]]] getMasters] {
      lappend blocks [$master getName]
    }
    lappend block_layouts [file join [file dirname [file dirname $lef]] final.gds]
  }
}
write_merged_gds $platform/KLayout/asap7.lyt $cell_layouts "^(fake.*|[join $blocks |])\$" $results/8_final_own.gds
puts [exec $::env(LAYOUT_PYTHON) scripts/merge_gds.py --out $results/final.gds $results/8_final_own.gds \
  {*}$block_layouts 2>@1]

# NETLIST
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    foreach pattern [concat $filler_cells TAPCELL_ASAP7_75t_*] {
      if {[string match $pattern $name]} {
        lappend physical_masters $name
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $results/final.v

# PARASITICS
set_extraction_rules $platform/rcx_patterns.rules
extract_parasitics
foreach corner {slow typical fast} {
  write_spef $results/final_$corner.spef
}

# REPORTS
proc read_corner_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::results/final_$corner.spef
  }
}
time_with_wires read_corner_parasitics
report_stage_timing 8_final
report_shift_hold 8_final
report_checks -path_delay max -group_path_count 10 -format end > $results/8_final_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $results/8_final_ends.rpt
report_checks -through [$gate getName]/Y -path_delay max -format full_clock_expanded > $results/eco_paths.rpt
report_checks -through [$gate getName]/Y -path_delay min -format full_clock_expanded >> $results/eco_paths.rpt
report_clock_skew -digits 1
report_design_area
report_stage_checks 8_final 1
stage_reports 8_final
