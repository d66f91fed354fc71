# the 1.2 GHz grade keeps the outline of releases 1.0 and 1.1, whose core the
# netlist of that grade sized at 53% (518 rows of 3,885 sites, die 213.03 x
# 142.02 um), so the macros and pins fall where they were
set core_rows 518
set core_sites 3885

# pins where release 1.1 has them, from its committed pin order
set pin_file views/release_1_1/vfe_top.pins
