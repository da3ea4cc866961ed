# LIBRARIES
# The first library sets the units (ps, fF), so the macros' Liberty, in ns and pF, comes last.
set_thread_count $::env(SYNTH_THREADS)
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Flops without a scan twin, flops of other Vt, latches and weak cells stay out, so that every
# register maps to DFFHQNx* and can be swapped for SDFHx* after the floorplan.
# The clock gate that the wrapper instantiates is RVT, and stays allowed.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their names and polarity for the equivalence and register checks of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set top $::env(SYNTH_TOP)
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The instantiated clock gates stay, also where an enable is constant.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# BUILD
set out $::env(SYNTH_OUT)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_ends.txt
report_checks > $out/synth_path.txt
report_self_check > $out/synth_check.txt
write_register_record $out/synth_registers.tsv

write_netlist $out/synth.v
