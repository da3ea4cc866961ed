# The flat session of scripts/flat_timing.tcl, then the worst path through every data pin of
# each partition instance, beside the instance's mean clock arrival
source [file join [file dirname [info script]] flat_timing.tcl]

set file [open $::env(BUDGET_PATHS) w]
set sinks [::clock_arrival::sinks clk]
if {[dict size $sinks] != 1} {
  error "expected the clock arrival of one corner, found [dict size $sinks]"
}
set latencies [dict get $sinks [lindex [dict keys $sinks] 0]]

dict for {partition instances} $partitions {
  foreach instance $instances {
    set own {}
    dict for {pin latency} $latencies {
      set name [get_full_name $pin]
      if {[string match "$instance/*" $name]} {
        dict set own $name $latency
      }
    }
    if {![dict size $own]} {
      error "$instance has no registers on clk"
    }
    puts $file "mean $instance [dict size $own] [format %.3f [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]]"

    foreach pin [get_pins $instance/*] {
      if {[llength [get_property $pin clocks]]} {
        continue
      }
      set name [get_full_name $pin]
      set direction [get_property $pin direction]

      # Port registers of the pin: the registers it feeds, or those that feed it
      if {$direction eq "input"} {
        set found [get_fanout -from $pin -endpoints_only -flat]
      } else {
        set found [get_fanin -to $pin -startpoints_only -flat]
      }
      set registers {}
      foreach end $found {
        set clock "[get_full_name [$end instance]]/CLK"
        if {[dict exists $own $clock]} {
          dict set registers $clock [dict get $own $clock]
        }
      }
      set mean -
      if {[dict size $registers]} {
        set mean [format %.3f [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]]
      }
      puts $file "pin $name $direction [dict size $registers] $mean"

      foreach delay {max min} {
        with_output_to_variable text {report_checks -through $pin -path_delay $delay -group_path_count 1 -format json}
        puts $file "path $name $delay [string map {"\n" " "} $text]"
      }
    }
  }
}
close $file
