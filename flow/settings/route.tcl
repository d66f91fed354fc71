# global routing, with half of M1 kept for the cell pins
set layer_adjustments {
  M1 0.5
  M2 0.25
  M3 0.25
  M4 0.25
  M5 0.25
  M6 0.25
  M7 0.25
}

# the router's passes run to the end rather than stopping once they gain little
set congestion_iterations 100

# repair on global routes; a hold margin just under zero repairs real misses
# only, because any margin of zero or more also pads ends that already meet
# hold, which took 840 to 1,750 delay cells at this stage; the tree stage keeps
# its margin for what routing adds
set slew_margin 10
set setup_margin 5
set hold_margin -0.5
set max_displacement 30

# detailed routing
set route_iterations 64
set route_seed 1

# every row is filled, in each threshold's own cells
set fill_cells {}
foreach vt {L SL R} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
