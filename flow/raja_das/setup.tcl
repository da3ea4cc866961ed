set top_module raja_das
set top_routing_layer M7
set place_density 0.60
source $::flow_dir/raja_das/straps.tcl

# SCAN
# The top's own chains take the last scan ports; the very last one is on cfg_clk
set scan_chains_per_clock {clk 11 cfg_clk 1}
set synchronizer_pattern {*.meta$*}

# PLACEMENT
# The repeaters that the slew repair puts on the top's long wires are sized
# for slew alone, which left the relay hops 70 ps short. Repair puts some
# buffers where only a station's registers may stand, and legalizing them
# can move them 200 um, so a second round follows the first legal placement.
proc after_placement {} {
  repair_timing -setup -setup_margin 5
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 5
  uplink_port_buffers
  buffer_bare_inputs
}

# The uplink's port buffers stand in the rows between PKR and the notch
# edge, 3 um inside their pins. The repairs left them 40 um down the channel
# between COR2 and COR3, and their wires overflowed the gap at the notch.
proc uplink_port_buffers {} {
  set block [ord::get_db_block]
  foreach port [get_ports upl_*] {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {$x - 3 * [$block getDbUnitsPerMicron]}] $y
      }
    }
  }
}

# ROUTING
# Global routing keeps a quarter of M2 and a fifth of M3 for the pins of the
# top's own cells, and less of the upper layers, which carry the long buses
# between the regions. With a third of M2, a few edges of the strip stayed
# one track over after the repair.
set global_route_adjustments {M2 0.25 M3 0.2 M4 0.15 M5 0.1 M6 0.05 M7 0.05}

# GLOBAL ROUTE
# The tree was balanced on estimated wires. Its routed wires moved the top's
# registers about 30 ps later and the partitions' pins up to 40 ps earlier,
# and left the link registers near the clock pin 100 ps early, so the
# balance is struck again once the global route and its repair stand. What
# the pads cost in setup and hold is left to the ECO stage: a second repair
# here left the strip's regions short of sites. The incremental route of the
# repair's buffers left a dozen gcell edges of the strip one track over,
# where a route of every net from the start left fewer, so the nets are
# routed again if any is over.
proc after_global_route {} {
  source $::flow_dir/$::level/balance.tcl
  global_route -start_incremental
  estimate_parasitics -global_routing
  balance_on_routed_wires
  place_clock_pads
  check_placement -verbose
  set report $::results/5_grt_congestion.rpt
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  if {[global_route_overflow $report] > 0} {
    puts "BALANCE [global_route_overflow $report] tracks over the cut capacity, routing every net again"
    file delete $report
    global_route -congestion_iterations 100 -congestion_report_file $report
  }
}

# ECO
# Setup aims 20 ps over: the binding path, from upl_tready into PKR's 136 ps
# setup window, read 6 ps worse in sign-off than here, and 1.5 ps worse again
# in flat timing
set eco_setup_margin 20

# Hold keeps 8 ps: sign-off read hold at the fast corner 2.6 ps below the
# flow, on link inputs into the held beats
set eco_hold_margin 8

# Shift hold is repaired under the shift constraints too, after the flow's
# own repair
set shift_hold_repair 1

# The ECO takes out surplus hold buffers on paths within 50 ps of setup and
# keeps 15 ps of hold slack there. A gate gets its own clock buffer above the
# tree's 50 ps slew aim.
set hold_trim_setup 50
set hold_trim_keep 15
set gate_clock_slew 50
set gate_clock_buffer BUFx12f_ASAP7_75t_L

# A clock leaf whose registers read more than the 60 ps clock slew limit at
# SS takes a larger cell
set leaf_clock_slew 60
set leaf_clock_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The balance is struck again on extracted wires, and its few pads are
# routed and extracted before the repair sees them. A second round mends
# what the first one foresaw wrongly.
proc before_eco_repair {} {
  source $::flow_dir/$::level/balance.tcl
  set report [open $::results/7_eco_balance.rpt w]
  for {set round 1} {$round <= 2} {incr round} {
    puts $report "round $round"
    global_route -start_incremental
    set changed [balance_on_extracted_wires $report]
    if {$round == 1} {
      incr changed [balance_ports_on_extracted_wires $report]
      incr changed [buffer_bare_inputs]
    }
    if {$changed > 0} {
      detailed_placement
      check_placement -verbose
    }
    global_route -end_incremental
    if {$changed == 0} {
      break
    }
    detailed_route_limited $::route_time_limit -top_routing_layer $::top_routing_layer -verbose 1
    if {[route_finish] > 0} {
      error "the routed clock pads leave violations"
    }
    time_with_wires extract_timing_parasitics
  }

  # Surplus hold buffers, slow gate clocks and slow leaves, on the balanced tree. A gate's
  # new clock buffer moves the port registers behind it, and with them the
  # reference of the port paths, so a second round takes what the first one
  # moved into the setup margin.
  for {set round 1} {$round <= 2} {incr round} {
    puts $report "trim round $round"
    global_route -start_incremental
    set changed [remove_surplus_hold_buffers $::hold_trim_setup $::hold_trim_keep $report]
    incr changed [buffer_slow_gate_clocks $::eco_setup_margin $::gate_clock_slew $::gate_clock_buffer $report]
    incr changed [resize_slow_clock_leaves $::leaf_clock_slew $::leaf_clock_cells $report]
    if {$changed > 0} {
      # The ECO's own repair only sizes, and on rev B it could not mend a
      # gate enable whose port buffer hold repair had made small for the
      # other loads it shares. A full setup repair here may also buffer.
      repair_timing -setup -setup_margin $::eco_setup_margin
      detailed_placement
      check_placement -verbose
    }
    global_route -end_incremental
    if {$changed == 0} {
      break
    }
    detailed_route_limited $::route_time_limit -top_routing_layer $::top_routing_layer -verbose 1
    if {[route_finish] > 0} {
      error "the trimmed paths leave violations"
    }
    time_with_wires extract_timing_parasitics
  }
  close $report
  puts [exec cat $::results/7_eco_balance.rpt]
}

# REPORTS
# The clock at the port registers and at the partitions' pins, after the
# ECO and the final stage, for the floorplan and target checks
proc stage_reports {stage} {
  source $::flow_dir/$::level/balance.tcl
  report_clock_ports $stage
}
