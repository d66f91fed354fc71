set place_density 0.62
set place_seed 1
