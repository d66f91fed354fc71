source [file dirname [info script]]/common.tcl
stage_settings power_grid
load_stage tapcell

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails, M7 straps under the M9 straps, and M8 and M9 straps that also
# run over the SRAMs
# the rail stacks end on the M7 straps, so that M8 holds no via pad next to
# an M8 strap (M8.S.6 asks 0.12 um there)
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -spacing $m8_spacing -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns $stack_columns -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers {M7 M8} -max_rows $m8_cut_rows -max_columns $stack_columns -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAMs: M5 stripes stacked up to the core's M8 straps
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset [expr {$macro_stripe_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows $m8_cut_rows -cut_pitch $cut_pitch_stack

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power_grid
