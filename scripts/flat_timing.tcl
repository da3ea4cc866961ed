source $::env(ROUTER_PROCS)

# LIBRARIES
# One corner a session, as sign-off times them. The macros ship a typical view only,
# so both corners read it.
set platform $::env(FLAT_PLATFORM)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT RVT} {
  foreach group {
    AO_VT_CORNER_nldm_211120.lib.gz
    INVBUF_VT_CORNER_nldm_220122.lib.gz
    OA_VT_CORNER_nldm_211120.lib.gz
    SIMPLE_VT_CORNER_nldm_211120.lib.gz
    SEQ_VT_CORNER_nldm_220123.lib
  } {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $tag] $group]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLISTS
# Flat, each partition instance links to the partition's final netlist. The block
# view links it to the partition's timing view instead, as sign-off reads the top.
set inputs $::env(FLAT_INPUTS)
set top $::env(FLAT_TOP)
set partitions $::env(FLAT_PARTITIONS)
set view $::env(FLAT_VIEW)
read_verilog $inputs/$top/final.v
dict for {partition instances} $partitions {
  if {$view eq "flat"} {
    read_verilog $inputs/$partition/final.v
  } else {
    read_liberty $inputs/$partition/${partition}_$corner.lib
  }
}
if {![link_design_complete $top]} {
  error "$top does not link: a module or cell of its netlists is missing"
}

# Every instance must stand for its partition, not for an empty box
set hierarchical [expr {$view eq "flat"}]
dict for {partition instances} $partitions {
  foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
      error "$top has no instance $instance"
    }
    if {[get_property $cell ref_name] ne $partition || [get_property $cell is_hierarchical] != $hierarchical} {
      error "$instance is not linked to its $view view of $partition"
    }
  }
}

# PARASITICS
# Each level's own extraction, the partitions' at every instance of them
proc read_parasitics {} {
  global inputs top partitions corner view
  read_spef $inputs/$top/final_$corner.spef
  if {$view ne "flat"} {
    return
  }
  dict for {partition instances} $partitions {
    foreach instance $instances {
      read_spef -path $instance $inputs/$partition/final_$corner.spef
    }
  }
}
read_parasitics

# TIMER
# The timer takes the delay model that sign-off's timer uses, where the
# command line gives one
if {[info exists ::env(FLAT_TIMER_SETUP)] && $::env(FLAT_TIMER_SETUP) ne ""} {
  source $::env(FLAT_TIMER_SETUP)
}

# CONSTRAINTS
# The clock tree is built, so the port budgets count from the registers' mean
# arrival. The parasitics are read again after the constraints, whose loads are
# otherwise timed without them.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# The partitions' macros have a typical view only. Their own constraints give
# them twice the derate, and the top's, which see no macro, can't.
if {$view eq "flat"} {
  set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram_256x64}]
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# ANNOTATION
# A driver without parasitics counts only where its net has a load. The
# extraction leaves out the unloaded outputs of adders and macros. A net that
# leaves its level through a partition pin counts as loaded.
set reports $::env(FLAT_REPORTS)
file mkdir $reports
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $reports/annotation.rpt w]
puts -nonewline $file $annotation
close $file
set loads [open $reports/annotation_loads.rpt w]
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    puts $loads "$name unknown"
  } else {
    set net [get_nets -quiet -of_objects $pin]
    set ends 1
    if {$net ne ""} {
      set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    puts $loads "$name [expr {$ends - 1}]"
  }
}
close $loads

# CONSTRAINT GAPS
check_setup -verbose > $reports/check_setup.rpt

# SLACK
set summary [open $reports/summary.rpt w]
foreach delay {max min} {
  with_output_to_variable worst {report_worst_slack -$delay -digits 2}
  with_output_to_variable total {report_tns -$delay -digits 2}
  puts $summary [string trim $worst]
  puts $summary [string trim $total]
  puts $summary "violating endpoints $delay [sta::endpoint_violation_count $delay]"
}

# The port budgets count from this arrival, which flat timing takes over the
# partitions' registers too.
foreach clock [all_clocks] {
  puts $summary "mean arrival [get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]"
}
close $summary

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format end > $reports/ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/ends.rpt
foreach {delay name} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pin net} -digits 2 > $reports/${name}_paths.rpt
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format json > $reports/${name}_worst.json
}

# PARTITION BOUNDARIES
# The worst path through each group of a partition instance's data pins, grouped
# by the name ahead of the first underscore (in_, edge_, nbr_, out_, cor0_ and so on)
file mkdir $reports/boundary
dict for {partition instances} $partitions {
  foreach instance $instances {
    set groups {}
    foreach pin [get_pins $instance/*] {
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      set name [get_property $pin lib_pin_name]
      regexp {^[^_\[]+} $name prefix
      dict lappend groups "[get_property $pin direction]_$prefix" $pin
    }
    dict for {group pins} $groups {
      foreach delay {max min} {
        report_checks -through $pins -path_delay $delay -group_path_count 1 -format json \
          > $reports/boundary/${instance}_${group}_$delay.json
      }
    }
  }
}

# PARTITION INSIDES
# Paths that start and end in one instance, which the block view can't see
if {$view eq "flat"} {
  dict for {partition instances} $partitions {
    foreach instance $instances {
      set cells [get_cells $instance/*]
      foreach delay {max min} {
        report_checks -from $cells -to $cells -path_delay $delay -group_path_count 1 -format json \
          > $reports/boundary/${instance}_inside_$delay.json
      }
    }
  }
}
