# release 1.7 keeps the standard footprint of releases 1.0 and 1.1 (518 rows
# of 3,885 sites, die 213.03 x 142.02 um), so that its macros and pins fall
# where they were and a new netlist cannot resize the core
set core_rows 518
set core_sites 3885

# pins where release 1.1 has them, from its committed pin order
set pin_file views/release_1_1/vfe_top.pins
