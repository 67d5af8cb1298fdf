# Power grid: rails on M1 and M2, straps on M5 and M6, a mesh on M8 and M9 with the block's supply pins,
# joined through sparse M7 straps

source flow/lib.tcl

start_from_stage floorplan slow

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer settings} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays on V6, V7 and V8 break the cut spacing rules, so their cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_upper
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_upper

# macros
# The core's M5 straps cross every macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -macro -cells $kit_macros -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supplies
save_stage pdn
