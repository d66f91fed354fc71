# the cells fill 71% of the rows left between the SRAMs' halos, so the
# target density must lie above that mean; at 0.80 the registers spread so
# far that the tree builder cut them into 574 leaves and the tree took
# 3.9 mW (run compact-4), at 0.75 into 977 leaves and 5.4 mW (compact-14),
# and at 0.90 into 475 leaves and 3.7 mW, with less overflow at global route
# than at 0.80 (compact-18)
set place_density 0.90
