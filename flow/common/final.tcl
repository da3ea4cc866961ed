source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl
load_stage 7_eco

# FILL
# Every gap in the rows takes a decap or filler cell, and the router then
# checks the wires against them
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
# Cells stay instances of the kit's layouts. The macros have LEF views alone,
# so their cells may stay empty.
set cell_layouts [lsort [glob $platform/gds/asap7sc7p5t_28_*_220121a.gds]]
set blocks {}
set block_layouts {}
# A rev B view is named after its level (pkr_b) and holds the design's cell (pkr)
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  if {$lef ne ""} {
    foreach master [[[ord::get_db] findLib [file rootname [file tail $lef]]] getMasters] {
      lappend blocks [$master getName]
    }
    lappend block_layouts [file join [file dirname [file dirname $lef]] final.gds]
  }
}

# A partition's layout is its own final stage's GDS, found beside its views.
# The router would add the shapes of every file that holds a kit cell into
# that one cell, so it writes the partitions' cells empty here, and the merge
# takes each partition's tree once, failing on a cell that differs.
if {[llength $blocks] == 0} {
  write_merged_gds $platform/KLayout/asap7.lyt $cell_layouts {^fake.*} $results/final.gds
} else {
  write_merged_gds $platform/KLayout/asap7.lyt $cell_layouts "^(fake.*|[join $blocks |])\$" $results/8_final_own.gds
  puts [exec $::env(LAYOUT_PYTHON) scripts/merge_gds.py --out $results/final.gds $results/8_final_own.gds \
    {*}$block_layouts 2>@1]
}

# NETLIST
# Fill and taps have no logic and stay out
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
# The kit has one set of extraction rules, so every corner's file holds the same values
set_extraction_rules $platform/rcx_patterns.rules
extract_parasitics
foreach corner {slow typical fast} {
  write_spef $results/final_$corner.spef
}

# REPORTS
# Each corner reads its own file; one file read for all left hold at the
# fast corner 6 ps off sign-off's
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
report_clock_skew -digits 1
report_design_area
report_stage_checks 8_final 1

# A level may add reports of its own
if {[llength [info procs stage_reports]] > 0} {
  stage_reports 8_final
}
