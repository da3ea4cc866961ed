# REGIONS
# The placer spreads logic along its widest connections, which pulled the
# register port and the sequencer apart between the ingress strip and the
# middle channel, and left the pipeline registers of the long paths bunched
# at one end. Registers are kept in regions by name, and each cell of logic
# joins the region whose registers take all that it drives, or else give all
# that it reads, so that logic shared with far registers stays by its source.
# A region keeps other cells out of its boxes.
set block [ord::get_db_block]
set region_boxes {}
set packer_name [lindex [instances_of pkr] 0]

# Instances whose names match one of the patterns and that no region holds yet.
# A pattern that matches no instance at all stops the floorplan, since a
# renamed register would otherwise leave its region without a message.
proc matching_instances {patterns} {
  set found {}
  set unmatched $patterns
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        set unmatched [lsearch -all -inline -not -exact $unmatched $pattern]
        set matched 1
      }
    }
    if {$matched && [$inst getGroup] eq "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $unmatched] > 0} {
    error "region patterns match no instance: $unmatched"
  }
  return $found
}

proc make_region {name box insts} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $scale)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  lappend ::region_boxes $box
}

proc keep_in_region {name box patterns} {
  make_region $name $box [matching_instances $patterns]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# Regions reached from a cell of logic through its fanout, or its fanin, up to
# registers, blocks and ports; "none" stands for any of them outside a region
proc cone_regions {inst direction} {
  set name [$inst getName]
  if {[info exists ::cone_regions($direction,$name)]} {
    return $::cone_regions($direction,$name)
  }
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set own [expr {$direction eq "fanout" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
    if {!$own || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found none
    }
    foreach other_iterm [$net getITerms] {
      if {[$other_iterm isOutputSignal] == ($direction eq "fanout")} {
        continue
      }
      set other [$other_iterm getInst]
      if {[[$other getMaster] isBlock] || [is_register $other]} {
        set group [$other getGroup]
        lappend found [expr {$group eq "NULL" ? "none" : [$group getName]}]
      } else {
        lappend found {*}[cone_regions $other $direction]
      }
    }
  }
  set ::cone_regions($direction,$name) [lsort -unique $found]
  return $::cone_regions($direction,$name)
}

# Extent of the pins of an instance whose names match a pattern
proc pin_extent {inst_name pattern} {
  set xs {}
  set ys {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc pin_centre {inst_name pattern} {
  lassign [pin_extent $inst_name $pattern] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# CONTROL REGION
set cor0_box [[$block findInst [lindex $cors 0]] getBBox]
set cor0_west [microns [$cor0_box xMin]]
set top_edge [expr {$height - $core_margin}]
keep_in_region control [list $core_west $north_y [expr {$cor0_west - 1.0}] $top_edge] \
  {u_register_file.* u_register_front.* u_sequencer.* u_header_tracker.* u_reset_sync_cfg.* u_reset_tree_cfg.*
   u_reset_tree_core.branch_n\\\[13\\\]*}
set control_corner [list [expr {$cor0_west - 1.0}] $north_y]

# INGRESS UNITS
# Each link's unit keeps to the lower rows of the strip over its own pins,
# and the upper rows stay free for the COR inputs, relays and resets. Links 0
# and 1 feed COR0 across COR1, which otherwise drew their FIFOs into the
# middle channel away from their pointers.
set ingress_top [expr {$core_margin + 48 * 0.27}]
for {set link 0} {$link < 8} {incr link} {
  set pins [lmap port [get_ports lnk${link}_*] {microns [[[$block findBTerm [get_full_name $port]] getBBox] xMin]}]
  set link_west [expr {[tcl::mathfunc::min {*}$pins] - 1.0}]
  set link_east [expr {[tcl::mathfunc::max {*}$pins] + 1.0}]
  keep_in_region link$link [list $link_west $core_margin $link_east $ingress_top] [list "g_link\\\[$link\\\].u_ingress.*"]
  set link_point($link) [list [expr {($link_west + $link_east) / 2}] $ingress_top]
}

# STATIONS
# Pipeline registers of the long paths stand at even steps along their path.
# A path runs through the middle channel, which joins the control region,
# COR0 and PKR, or down the west channel and along the ingress strip to the
# south band. A vertical leg may cross a COR on M7, but no cell stands there,
# so a step over a partition moves to the end of its leg toward the far pins,
# where the last register usually fans out.
set channel_bottom [expr {$south_y + $cor_height}]
set halo 2.0
set middle_y [expr {($channel_bottom + $north_y) / 2}]
set strip_y [expr {($ingress_top + $south_y) / 2}]
set partition_boxes [lmap name [concat $cors $packer_name] {
  set box [[$block findInst $name] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]
set west_x [expr {[lindex [lindex $partition_boxes 1] 0] - 5.0}]

# Rev B's west channel, under 10 um wide, took 1,022 nets where global
# routing found 956 tracks. There the wide pipelines (slots and register
# buses) drop to the strip over COR1's west end on M7 instead, and the
# stations of that leg stand at its ends, where they need a wider search.
set wide_x $west_x
set station_shifts {0 1 -1 2 -2}
if {$west_edge > 0} {
  set wide_x [expr {[lindex [lindex $partition_boxes 1] 0] + 10.0}]
  for {set shift 3} {$shift <= 16} {incr shift} {
    lappend station_shifts $shift -$shift
  }
}

proc over_partition {x y} {
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 + 1.0 && $x < $x1 - 1.0 && $y > $y0 + 1.0 && $y < $y1 - 1.0} {
      return 1
    }
  }
  return 0
}

# Corner points of a path through the middle channel
proc middle_route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [list $x0 $y0 $x0 $::middle_y $x1 $::middle_y $x1 $y1]
}

# Corner points of a path from the control region along the middle channel
# to the notch's corner, down over COR2 on M7 and along the strip
proc notch_route {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set drop_x [expr {$::notch_x - $::core_margin - 3.0}]
  return [list $x0 $y0 $x0 $::middle_y $drop_x $::middle_y $drop_x $::strip_y $x1 $::strip_y $x1 $y1]
}

# Corner points of a path from the control region down the west channel and
# along the ingress strip, either way
proc strip_route {from to {drop_x ""}} {
  if {$drop_x eq ""} {
    set drop_x $::west_x
  }
  if {[lindex $from 1] < [lindex $to 1]} {
    set points [strip_route $to $from $drop_x]
    set reversed {}
    foreach {x y} $points {
      set reversed [linsert $reversed 0 $x $y]
    }
    return $reversed
  }
  lassign $from x0 y0
  lassign $to x1 y1
  return [list $x0 $y0 $x0 $::middle_y $drop_x $::middle_y $drop_x $::strip_y $x1 $::strip_y $x1 $y1]
}

proc wide_route {from to} {
  return [strip_route $from $to $::wide_x]
}

# A point at a given share of the way along a path; a point over a partition
# moves to the end of its leg toward the far end of the path
proc path_point {corners share} {
  set total 0.0
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 ne ""} {
      set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  set left [expr {$share * $total}]
  foreach {x0 y0} [lrange $corners 0 end-2] {x1 y1} [lrange $corners 2 end] {
    if {$x1 eq ""} {
      break
    }
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $length} {
      set fraction [expr {$length > 0 ? $left / $length : 0.0}]
      set x [expr {$x0 + $fraction * ($x1 - $x0)}]
      set y [expr {$y0 + $fraction * ($y1 - $y0)}]
      if {[over_partition $x $y]} {
        return [list $x1 $y1]
      }
      return [list $x $y]
    }
    set left [expr {$left - $length}]
  }
  return [lrange $corners end-1 end]
}

# The channel or strip that holds a point, as its direction, its extent
# across, its limits along and the width across that the rows leave beside
# the halos of the partitions; pins on a partition's edge count as in the
# channel or strip beside it. Stations keep to the lower half of the middle
# channel, so that buffers of other wires pass them, and COR0's input register
# takes the upper half. East of the notch's corner the channel is too low to
# hold a station, which takes the top of the channel between COR2 and COR3
# instead. In the west channel a station stands against COR1.
proc station_band {point} {
  lassign $point x y
  set core_east [expr {$::width - $::core_margin}]
  set notch_corner [expr {$::notch_x - $::core_margin}]
  if {$y >= $::channel_bottom - 1.0 && $y <= $::north_y + 1.0} {
    if {$x <= $notch_corner} {
      return [list x $::channel_bottom $::middle_y $::core_west $notch_corner [expr {$::middle_y - $::channel_bottom - $::halo}]]
    }
    set x [lindex [lindex $::partition_boxes 3] 0]
    set y [expr {$::channel_bottom - 1.0}]
  }
  if {$y <= $::south_y + 1.0} {
    return [list x $::ingress_top $::south_y $::core_west $core_east [expr {$::south_y - $::ingress_top - $::halo}]]
  }
  set west $::core_west
  set east $core_east
  set south $::core_margin
  set north [expr {$::height - $::core_margin}]
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 && $y < $y1} {
      if {$x1 <= $x + 1.0 && $x1 > $west} {
        set west $x1
      }
      if {$x0 >= $x - 1.0 && $x0 < $east} {
        set east $x0
      }
    }
  }
  foreach box $::partition_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $east && $x1 > $west} {
      if {$y1 <= $y + 1.0 && $y1 > $south} {
        set south $y1
      }
      if {$y0 >= $y - 1.0 && $y0 < $north} {
        set north $y0
      }
    }
  }
  if {$east > $notch_corner} {
    set north [expr {min($north, $::notch_y - $::core_margin)}]
  }
  set west [expr {max($west, $east - 10.0)}]
  set usable [expr {$east - $west - ($west > $::core_west ? 2 : 1) * $::halo}]
  return [list y $west $east $south $north $usable]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A station holds the registers of one pipeline stage in a box of its own,
# long enough for them and their logic at under half of its rows, and at
# least 6 um long: a relay packed into 3 um of the strip left a gcell edge
# over the cuts once repair had buffered it. Where the
# box would overlap a region made before, the station moves along the path,
# or along its channel by a box or two, to the nearest place with room.
set station_count 0
proc station {route share patterns} {
  set insts [matching_instances $patterns]
  if {[llength $insts] == 0} {
    return
  }
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  for {set step 0} {$step < 100} {incr step} {
    set tried [expr {min(1.0, max(0.0, $share + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * 0.01))}]
    set point [path_point $route $tried]
    lassign [station_band $point] along low high first last usable
    set length [expr {max(6.0, 4.5 * $area / $usable)}]
    set centre [lindex $point [expr {$along eq "x" ? 0 : 1}]]
    foreach shift $::station_shifts {
      set start [expr {max($first, min($last - $length, $centre + ($shift - 0.5) * $length))}]
      if {$along eq "x"} {
        set box [list $start $low [expr {$start + $length}] $high]
      } else {
        set box [list $low $start $high [expr {$start + $length}]]
      }
      set free 1
      foreach other $::region_boxes {
        if {[boxes_overlap $box $other]} {
          set free 0
          break
        }
      }
      if {$free} {
        make_region station[incr ::station_count] $box $insts
        return
      }
    }
  }
  error "no room for a station of [llength $insts] registers along $route"
}

# The registers of one stage of a valid pipeline, with the reset copy that
# clears its valid bit
proc pipe_stage {pipe stage} {
  return [list "$pipe.g_stage\\\[[expr {$stage - 1}]\\\].*"]
}

# A hop that ends or starts at a partition's pin is 0.6 of the others, since
# the partition takes its share of that cycle inside
proc pipe_stations {pipe stages route {partition_end ""}} {
  set hops [expr {$stages + ($partition_end eq "" ? 1.0 : 0.6)}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {($stage - ($partition_end eq "from" ? 0.4 : 0.0)) / $hops}]
    station $route $share [pipe_stage $pipe $stage]
  }
}

proc pipe_stages {pipe} {
  set stages 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\.g_stage\[(\d+)\]\.valid} [string map {\\ ""} [$inst getName]] -> name stage] && $name eq $pipe} {
      set stages [expr {max($stages, $stage + 1)}]
    }
  }
  return $stages
}

# Input registers of the CORs under their pins, and the reset trunk by the
# synchronizer at the west pin, ahead of the stations
for {set cor 0} {$cor < 4} {incr cor} {
  lassign [pin_extent [lindex $cors $cor] in_*] west pin_y east
  lassign [station_band [list $west $pin_y]] - south north
  if {$cor == 0} {
    lassign [list $middle_y $north_y] south north
  }
  set input_box($cor) [list [expr {$west - 5.0}] $south [expr {$east + 5.0}] $north]
  keep_in_region cor${cor}_input $input_box($cor) \
    [list "g_cor_input\\\[$cor\\\].stored_input*" "cor_in_valid\\\[$cor\\\]*" "g_cor_input\\\[$cor\\\].u_gate.*" "g_cor_input\\\[$cor\\\].input_rst_n*"]
}
set reset_pin [list $core_west [microns [[[$block findBTerm rst_n] getBBox] yMin]]]
keep_in_region reset_trunk [list $core_west [expr {[lindex $reset_pin 1] - 5.0}] [expr {$core_west + 9.84}] \
  [expr {[lindex $reset_pin 1] + 5.0}]] \
  {u_reset_sync_core.* u_reset_tree_core.trunk_n*}

# The middle channel is the only way east for what joins the control region,
# COR0 and PKR, and its horizontal tracks ran out between x = 100 and 350 um.
# The wide paths from the control region to the south band therefore run
# down the west channel and along the ingress strip. The outputs of COR1 to
# COR3 run along the strip too and rise to PKR's pins over COR2 on M7,
# because the middle channel east of the notch's corner is under 3 um high.

# Admission and reading state to each link, one relay. These take the middle
# channel and drop to the link over the COR, which keeps each hop under
# 380 um; along the strip link 7's hops were 430 um.
for {set link 0} {$link < 8} {incr link} {
  station [middle_route $control_corner $link_point($link)] 0.5 [list "g_link\\\[$link\\\].relay_*"]
}

# Link events back to the control region, two registers
for {set link 0} {$link < 8} {incr link} {
  set bit "\\\[$link\\\]*"
  set route [strip_route $link_point($link) $control_corner]
  station $route [expr {1.0 / 3}] [list push_relay$bit status_valid_relay$bit status_error_relay$bit error_relay$bit owing_relay$bit \
    timeout_relay$bit event_relay_rst_n$bit]
  station $route [expr {2.0 / 3}] [list push_report$bit status_report_valid$bit status_report_error$bit error_report$bit owing_report$bit \
    timeout_report$bit event_report_rst_n$bit]
}

# Slots to each COR
for {set cor 0} {$cor < 4} {incr cor} {
  set pins [pin_centre [lindex $cors $cor] in_*]
  set route [expr {$cor == 0 ? [middle_route $control_corner $pins] : [wide_route $control_corner $pins]}]
  pipe_stations "g_cor_input\\\[$cor\\\].u_slot_pipe" [pipe_stages "g_cor_input\[$cor\].u_slot_pipe"] $route
}

# Register bus to each COR and its answers. COR0's pins face the middle
# channel. The buses of COR2 and COR3 took it as well, and turned down over
# COR2 at x = 265 um, where its horizontal tracks ran out (run 045). COR1's
# and COR2's now take the strip, and COR3's turns down at the notch's corner
# and takes the strip from there, which keeps it out of the strip's west end.
for {set cor 0} {$cor < 4} {incr cor} {
  set pins [pin_centre [lindex $cors $cor] reg_*]
  set route_of [dict get {0 middle_route 1 wide_route 2 wide_route 3 notch_route} $cor]
  set out [$route_of $control_corner $pins]
  set back [$route_of $pins $control_corner]
  pipe_stations "g_register_bus\\\[$cor\\\].u_request_pipe" [pipe_stages "g_register_bus\[$cor\].u_request_pipe"] $out to
  pipe_stations "g_register_bus\\\[$cor\\\].u_answer_pipe" [pipe_stages "g_register_bus\[$cor\].u_answer_pipe"] $back from
}

# COR outputs to PKR; COR0's face PKR's pins across their channel. The
# wires rise to PKR over COR2 on M7. Half way along, COR3's station stood
# east of COR2's input region, and its wires came up the channel between
# COR2 and COR3 and overflowed the low part of the middle channel beside
# the notch. A station whose rise lies over COR2's input region therefore
# joins that region, straight under PKR's pins.
lassign $input_box(2) input_west - input_east
for {set cor 1} {$cor < 4} {incr cor} {
  lassign [pin_centre [lindex $cors $cor] out_*] out_x out_y
  set pins [pin_centre $packer_name cor${cor}_*]
  set stage [pipe_stage "g_packer_pipe\\\[$cor\\\].u_pipe" 1]
  if {[lindex $pins 0] > $input_west && [lindex $pins 0] < $input_east} {
    set group [$block findGroup cor2_input]
    foreach inst [matching_instances $stage] {
      $group addInst $inst
    }
  } else {
    set route [list $out_x $out_y $out_x $strip_y [lindex $pins 0] $strip_y {*}$pins]
    station $route 0.5 $stage
  }
}

# Slot release from PKR to the sequencer, one register
station [middle_route [pin_centre $packer_name release_*] $control_corner] 0.5 {release_seen* release_rst_n*}

# Each COR's outgoing pipelines (edges, answers and outputs to the packer)
# take their reset from a branch of their own, whose last register stands by
# the COR's register bus pins and the one before half way from the trunk.
# The channel beside the output pins of the south CORs is full of stations.
for {set cor 0} {$cor < 4} {incr cor} {
  set pins [pin_centre [lindex $cors $cor] reg_*]
  set route [expr {$cor == 0 ? [middle_route $reset_pin $pins] : [strip_route $reset_pin $pins]}]
  set branch [expr {14 + $cor}]
  station $route 0.5 [list "u_reset_tree_core.branch_n\\\[$branch\\\]\\\[0\\\]*"]
  station $route 1.0 [list "u_reset_tree_core.branch_n\\\[$branch\\\]\\\[1\\\]*"]
}

# LOGIC
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [is_register $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set regions [cone_regions $inst fanout]
  if {[llength $regions] != 1 || $regions eq "none"} {
    set regions [cone_regions $inst fanin]
  }
  if {[llength $regions] == 1 && $regions ne "none"} {
    [$block findGroup $regions] addInst $inst
  }
}
foreach group [$block getGroups] {
  set boxes [lmap box [[$group getRegion] getBoundaries] {
    format "%.1f %.1f %.1f %.1f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }]
  puts [format "REGION %s %d instances in %s" [$group getName] [llength [$group getInsts]] [join $boxes ", "]]
}
