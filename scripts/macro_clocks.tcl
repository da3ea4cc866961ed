set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set clock_pins {fakeram_256x128 clk fakeram_256x64 clk fakeregfile_128x64 {rclk wclk}}
foreach macro [dict keys $clock_pins] {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT RVT} {
  foreach group {AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz OA_VT_CORNER_nldm_211120.lib.gz
                 SIMPLE_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $tag] $group]
  }
}
foreach macro [dict keys $clock_pins] {
  read_liberty $platform/lib/NLDM/$macro.lib
}
suppress_message STA 1212

# FINAL LAYOUT
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks clk]

# Pin properties read a timing graph that only a report builds, and crash the timer without one
with_output_to_variable worst {report_worst_slack -max; report_worst_slack -min}

# Arrivals carry the constraints' 5% derate, late and early, as sign-off times them
proc figure {pin kind} {
  set value [get_property $pin $kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return [format %.3f $value]
}

proc pin_named {instance name} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

# PARASITICS
# A pin that the DEF connects but the SPEF does not leaves its net partly annotated, and its
# arrival would then rest on the pin capacitance alone
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated [string map {\\ {}} $name]
  }
}

# REGISTERS
# Rising-edge flops of clk, without the macros and the clock gates
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set register_arrivals {}
set unreached 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {$cell in $blocks || [string match ICG* $cell]} {
    continue
  }
  set late [figure $pin arrival_max_rise]
  if {$late eq "none"} {
    incr unreached
  } else {
    lappend register_arrivals $late
  }
}
set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]

# GATE OF A MACRO CLOCK PIN
# The first clock gate up the tree, through buffers and inverters only
proc gate_of {pin} {
  set driver_cell port
  set current $pin
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return [list $driver_cell none]
    }
    set instance [[lindex $drivers 0] instance]
    set cell [get_property $instance ref_name]
    if {$depth == 0} {
      set driver_cell $cell
    }
    if {[string match ICG* $cell]} {
      return [list $driver_cell $instance]
    }
    set library_cell [get_property $instance liberty_cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      return [list $driver_cell none]
    }
    set current [get_pins -of_objects $instance -filter "direction == input"]
  }
  return [list $driver_cell none]
}

# MACRO CLOCK PINS
set lines {}
foreach master [lsort [dict keys $clock_pins]] {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    foreach name [dict get $clock_pins $master] {
      set pin [pin_named $instance $name]
      set full_name [get_full_name $instance]/$name
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {$net eq ""} {
        lappend lines "pin $full_name master $master net none"
        continue
      }
      set ends [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
        [get_ports -quiet -of_objects $net] $pin]
      set annotated yes
      foreach end $ends {
        if {[get_full_name $end] in $unannotated} {
          set annotated no
        }
      }
      lassign [gate_of $pin] driver_cell gate
      if {$gate eq "none"} {
        set gate_text "gate none"
      } else {
        set gate_text "gate [get_full_name $gate] gate_cell [get_property $gate ref_name]"
        append gate_text " gate_clk [figure [pin_named $gate CLK] arrival_max_rise]"
      }
      lappend lines [join [list pin $full_name master $master net [get_full_name $net] annotated $annotated \
        driver $driver_cell $gate_text \
        rise [figure $pin arrival_min_rise] [figure $pin arrival_max_rise] \
        fall [figure $pin arrival_min_fall] [figure $pin arrival_max_fall] \
        slew [figure $pin slew_max]]]
    }
  }
}

# PATHS AT THE MACROS
# A path launches at a macro through its read data outputs, and the macro captures it at every
# input but its clocks. A pin's slack is that of the worst path through it, with the derates and
# the clock reconvergence credit of a path report.
proc worst_slack {pins kind} {
  set worst none
  set where none
  foreach pin $pins {
    set value [figure $pin $kind]
    if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
      set worst $value
      set where [get_property $pin lib_pin_name]
    }
  }
  return [list $worst $where]
}

foreach master [lsort [dict keys $clock_pins]] {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    set outputs {}
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {[get_property $pin lib_pin_name] ni [dict get $clock_pins $master]} {
        lappend inputs $pin
      }
    }
    set line [list paths [get_full_name $instance] master $master]
    foreach side {launch capture} pins [list $outputs $inputs] {
      set timed 0
      foreach pin $pins {
        if {[figure $pin slack_max] ne "none" && [figure $pin slack_min] ne "none"} {
          incr timed
        }
      }
      lappend line $side [llength $pins] timed $timed \
        setup {*}[worst_slack $pins slack_max] hold {*}[worst_slack $pins slack_min]
    }
    lappend lines [join $line]
  }
}

# REPORT
set report [open $::env(REPORT).part w]
puts $report "corner $corner"
puts $report "design [[ord::get_db_block] getName]"
puts $report "layout $::env(DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $::env(SDC)"
if {[llength $register_arrivals] == 0} {
  puts $report "registers 0 unreached $unreached falling $falling"
} else {
  puts $report [format "registers %d unreached %d falling %d mean %.3f min %.3f max %.3f" \
    [llength $register_arrivals] $unreached $falling \
    [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}] \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
}
foreach line $lines {
  puts $report $line
}
puts $report "end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
