# rails
set rail_width 0.018

# M9 straps across the core, reached from the rails by stacked vias
set strap_width 1.6
set strap_pitch 5.4
set stack_columns 2

# SRAMs: M5 stripes on the M4 supply pins, M8 straps up to M9
set macro_stripe_width 0.12
set macro_stripe_pitch 2.16
set macro_strap_width 0.544
set macro_strap_pitch 5.4

# cut pitches that keep V6 and V8 spacing
set cut_pitch_stack {0.34 0.08}
set cut_pitch_m8_m9 0.114
