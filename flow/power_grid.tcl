source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/settings/power_grid.tcl
load_stage tapcell

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails with stacked vias straight up to the M9 straps
# M8 is left out here because pdngen drops every stack within half a micron
# of an M8 strap, which leaves those rails unconnected (PDN-0178)
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $cut_pitch_stack

# SRAMs
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset [expr {$macro_stripe_pitch / 4}]
add_pdn_stripe -grid sram -layer M8 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_stack
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
