source [file join [file dirname [info script]] common.tcl]

load_stage scan
run_hook grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps, supply pins on the top layer
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# survivor macros: M5 straps across their M4 supply pins
# The macro grid keeps half the rows' keep-out, so that the rails of the
# rows beside a macro still meet a strap.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# cells are not legal yet, so only the grid and the macros are checked here
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage grid
