set platform $::env(PLATFORM_DIR)
set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]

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

# FINAL NETLIST AND PARASITICS
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# CONSTRAINTS
# The sign-off helper counts from the built tree only where the session says it is built
if {$::env(TREE_BUILT)} {
  set ::clock_tree_built 1
}
puts "constraints begin"
read_sdc $::env(SDC)
puts "constraints end"
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "helper [expr {[info commands at_mean_arrival] ne ""}]"

# PORT SLACKS
# The worst path from each input and to each output; a port under case analysis has none
proc worst_slack {direction port side} {
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $way $port -path_delay $side]
  if {[llength $paths] == 0} {
    return INF
  }
  return [format %.6f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(REPORT) w]
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  puts $report [format "port %s %s %s %s" $port $direction \
    [worst_slack $direction $object max] [worst_slack $direction $object min]]
}
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
foreach line [split $unconstrained \n] {
  if {[string trim $line] ne ""} {
    puts $report "setup $line"
  }
}
puts $report "end"
close $report
