set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# row pieces narrower than this, in the channels between macros, are dropped
set row_min_width 5.0
