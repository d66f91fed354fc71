# rails
set rail_width 0.018
set rail_pitch 0.27

# M9 straps, and M7 straps under them that take the rail stacks; 0.416 um is
# on the M7 width table and holds the two cut columns with their enclosure
set strap_width 1.6
set strap_pitch 5.4
set stack_columns 2
set m7_width 0.416

# M8 straps in two of every three gaps between rails, so that M6 wires can
# still cross the SRAMs through the third
set m8_width 0.144
set m8_pitch [expr {3 * $rail_pitch}]
set m8_spacing [expr {$rail_pitch - $m8_width}]
set m8_offset [expr {$rail_pitch / 2}]

# SRAMs: M5 stripes on the M4 supply pins
set macro_stripe_width 0.12
set macro_stripe_pitch 2.16

# cut pitches that keep V6 and V8 spacing
set cut_pitch_stack {0.34 0.08}
set cut_pitch_m8_m9 0.114
