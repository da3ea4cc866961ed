# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the supply pins; the parent's M7 straps land on them. A
# level may widen them, to one of the widths that M6 allows, or run them out
# to its die edges.
if {![info exists supply_strap_width]} {
  set supply_strap_width 0.288
}
if {![info exists supply_strap_extension]} {
  set supply_strap_extension {}
}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $supply_strap_width -spacing 0.096 -pitch 5.4 -offset 0.513 {*}$supply_strap_extension
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The core grid's M5 straps run over the macros and land on their M4 rails
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $grid_macros -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
