# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps for the top's own cells. The M7 straps run over
# everything, the partitions included, at the pitch and offset that the
# floorplan derives, and land on the partitions' M6 supply pins. They are the
# top's supply pins too, where the chip's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Two straps of each rail in every strap pitch, so that each strap carries half
# the current between the chip's rows. The offset counts from the core's west
# edge, and where that edge leaves room for a VSS strap ahead of the first VDD
# strap (rev B), the grid starts with it.
set m7_pitch [expr {$strap_pitch / 2}]
set m7_start [expr {fmod($strap_start, $m7_pitch)}]
set m7_first POWER
if {$m7_start >= $m7_pitch / 2} {
  set m7_start [expr {$m7_start - $m7_pitch / 2}]
  set m7_first GROUND
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$m7_pitch / 2 - 0.544}] \
  -pitch $m7_pitch -offset $m7_start -starts_with $m7_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# PARTITIONS
# No grid of their own: the core grid's M7 crosses them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cor pkr}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
