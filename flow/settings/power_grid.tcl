# rails
set rail_width 0.018
set rail_pitch 0.27

# M9 straps, and M7 straps under them that take the rail stacks; 0.416 um is
# on the M7 width table and holds the two cut columns with their enclosure
set strap_width 1.6
set strap_pitch 5.4
set stack_columns 2
set m7_width 0.416

# M8 straps 1 um wide and 1 um apart, the spacing that M8.S.8 asks next to an
# edge of 1 um or more; at most three cut rows under a strap, so that the M6
# pads of the SRAM stacks stay short
set m8_width 1.0
set m8_spacing 1.0
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set m8_offset 1.0
set m8_cut_rows 3

# SRAMs: M5 stripes on the M4 supply pins
set macro_stripe_width 0.12
set macro_stripe_pitch 2.16

# cut pitches that keep V6 and V8 spacing
set cut_pitch_stack {0.34 0.08}
set cut_pitch_m8_m9 0.114
