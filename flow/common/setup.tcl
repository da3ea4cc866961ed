set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(RESULTS)
set flow_dir $::env(FLOW_DIR)
file mkdir $results
source $::env(ROUTER_PROCS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# CORNERS
# Stages read the slow and fast corners; a timing view reads its own alone
set corners [expr {[info exists ::env(LAYOUT_CORNERS)] ? $::env(LAYOUT_CORNERS) : "slow fast"}]
define_corners {*}$corners
set liberty_groups {
  AO_VT_CORNER_nldm_211120.lib.gz
  INVBUF_VT_CORNER_nldm_220122.lib.gz
  OA_VT_CORNER_nldm_211120.lib.gz
  SIMPLE_VT_CORNER_nldm_211120.lib.gz
  SEQ_VT_CORNER_nldm_220123.lib
}
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT SLVT RVT} {
    foreach group $liberty_groups {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt CORNER $tag] $group]
    }
  }

  # The macros ship a typical view only, so every corner reads it
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }

  set block_libs BLOCK_LIBS_[string toupper $corner]
  if {[info exists ::env($block_libs)]} {
    foreach lib $::env($block_libs) {
      read_liberty -corner $corner $lib
    }
  }
}
suppress_message STA 1212

# REPAIR CELLS
# Thin cells crowd the pins of M1, and flops without a scan twin must not come back
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN* DFFHQx4* DFFLQx4* DHL* DLL*}

# ROUTING AND FILL
# A block's own setup may change these
set route_time_limit 3600
set eco_setup_margin 10
set eco_hold_margin 5
set filler_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# A level whose netlist is held to another's keeps its logic in every repair
set keep_logic 0

source $flow_dir/$level/setup.tcl

# STAGE DATABASES
# Behind the clock tree the constraints count port budgets from the tree's
# mean arrival, so they are read with the tree marked as built
proc load_stage {stage} {
  read_db $::results/$stage.odb
  if {$::keep_logic} {
    keep_netlist_logic
  }
  set built [expr {[scan $stage %d] >= 4}]
  set ::clock_tree_built $built
  read_sdc $::env(SDC)
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  uplevel #0 [list source $::flow_dir/common/parasitics.tcl]
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}
