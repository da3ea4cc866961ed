set platform $::env(PLATFORM_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz OA_VT_CORNER_nldm_211120.lib.gz
                   SIMPLE_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $tag] $group]
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# FINAL LAYOUT
# ASAP7 has one set of extracted values, so each corner reads the same SPEF
read_def $::env(DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK ARRIVALS
# The late arrival of the rising edge, from the clock pin of the level with no
# driver on it, so that the top's pin latency adds to it
proc late_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc clock_pin_of {pin} {
  set inst [$pin instance]
  if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $inst -filter "is_clock"] 0]
}

# Port registers take a data port straight in or drive one straight out. Scan
# ports are shift paths, and scan_en reaches every flop.
set inputs [get_ports -quiet * -filter "direction == input"]
set inputs [lsearch -all -inline -not -glob [lmap port $inputs {get_full_name $port}] scan_*]
set inputs [lsearch -all -inline -not -exact $inputs clk]
set outputs [lmap port [get_ports -quiet * -filter "direction == output"] {get_full_name $port}]
set outputs [lsearch -all -inline -not -glob $outputs scan_*]
set port_clock_pins [dict create]
foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
                    [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin ne ""} {
    dict set port_clock_pins [get_full_name $clock_pin] $clock_pin
  }
}
set register_clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend register_clock_pins $pin
  }
}

set report [open $::env(REPORT) w]
foreach corner $corners {
  set all [lmap pin $register_clock_pins {late_arrival $pin $corner}]
  set ports [lmap pin [dict values $port_clock_pins] {late_arrival $pin $corner}]
  puts $report [format "%s registers %d, latency %.1f to %.1f ps, mean %.1f ps" $corner [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
  puts $report [format "%s port registers %d, latency %.1f to %.1f ps, mean %.1f ps" $corner [llength $ports] \
    [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]]
}
close $report
