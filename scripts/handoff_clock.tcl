set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz OA_VT_CORNER_nldm_211120.lib.gz
                 SIMPLE_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $tag] $group]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
suppress_message STA 1212

# FINAL LAYOUT
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# REFERENCE REGISTERS
# Each clock's registers are its rising-edge flops, without the blocks (SRAMs and partitions)
# and cells that drive a clock of their own (clock gates). Each counts at the middle of its early and late
# arrival, and the reference is the register nearest the mean of these, ties by name. In shift
# mode the timer passes no edge through a clock gate whose test enable is held, so the registers
# behind it have no arrival; they are counted apart and left out, as sign-off leaves them.
proc arrivals {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set name [get_full_name $clock]
  if {![regexp "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}

proc drives_clock {instance} {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

set report [open $::env(REPORT) w]
puts $report "corner $corner"
puts $report "layout $::env(DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $::env(CONSTRAINTS)"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
  if {[llength $falling] > 0} {
    error "$name has [llength $falling] falling-edge registers, which the measurement does not take"
  }
  set times {}
  set unreached 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[get_property $instance ref_name] in $blocks || [drives_clock $instance]} {
      continue
    }
    set arrival [arrivals $pin $clock]
    if {$arrival eq ""} {
      incr unreached
      continue
    }
    lappend times [list [get_full_name $pin] {*}$arrival]
  }
  if {[llength $times] == 0} {
    error "$name reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 1] + [lindex $time 2]) / 2}}]] / [llength $times]}]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap time $times {
    list [expr {abs(([lindex $time 1] + [lindex $time 2]) / 2 - $mean)}] {*}$time
  }]]]
  lassign [lindex $ranked 0] off reference early late
  puts $report [format "clock %s registers %d unreached %d mean %.6f reference %s early %.6f late %.6f" \
    $name [llength $times] $unreached $mean $reference $early $late]
}
puts $report "end"
close $report
