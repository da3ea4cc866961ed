source $::flow_dir/raja_das/setup.tcl

# REPAIR
# The netlist is frozen at rev A's, so repairs keep its logic
set keep_logic 1

# PORT GROUPS AND SLEW AFTER THE TRIM
# The trim gave four ingress gates of link 1 a clock buffer each, and sign-off
# then found 45 port registers behind them 37 ps after the port mean at FF,
# over the 35.45 ps, though within 24 ps at SS, where the balance judges. On
# the trimmed tree a group more than 24 ps late at SS or FF loses its pad; at
# 28 ps two registers stayed 35.6 ps late at sign-off, whose mean lies some
# 7 ps from the flow's. A 165 um data net, driven by a BUFx2, read 260 ps of slew on the
# flow's extraction and 323 ps at sign-off, over the library's 320 ps, so
# slew is repaired with a 20% margin.
set eco_slew_margin 20
set port_group_limit 24.0

# A port group whose mean stands more than the limit after the port mean at
# SS or at FF loses the pad that drives it
proc trim_late_port_groups {report limit} {
  set groups [port_register_groups]
  set late {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set averages [dict create]
    dict for {net iterms} $groups {
      set total 0.0
      foreach iterm $iterms {
        set total [expr {$total + [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]}]
      }
      dict set averages $net [expr {$total / [llength $iterms]}]
      set sum [expr {$sum + $total}]
      incr count [llength $iterms]
    }
    set mean [expr {$sum / $count}]
    dict for {net average} $averages {
      if {$average - $mean > $limit && [lsearch -exact $late $net] < 0} {
        puts $report [format "port group %s %+.1f ps off the port mean at %s" $net [expr {$average - $mean}] $corner]
        lappend late $net
      }
    }
  }
  set changed 0
  foreach net $late {
    set driver [net_driver [[lindex [dict get $groups $net] 0] getNet]]
    if {$driver ne "" && [string match port_clock_* [$driver getName]]} {
      puts $report "  pad [$driver getName] taken off"
      remove_pad $driver
      incr changed
    }
  }
  return $changed
}
if {[llength [info procs balance_and_trim]] == 0} {
  rename before_eco_repair balance_and_trim
}
proc before_eco_repair {} {
  balance_and_trim
  global_route -start_incremental
  set report [open $::results/7_eco_balance.rpt a]
  puts $report "after the trim"
  trim_late_port_groups $report $::port_group_limit
  close $report
  repair_design -slew_margin $::eco_slew_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route_limited $::route_time_limit -top_routing_layer $::top_routing_layer -verbose 1
  if {[route_finish] > 0} {
    error "the slew repair leaves violations"
  }
  time_with_wires extract_timing_parasitics
}
