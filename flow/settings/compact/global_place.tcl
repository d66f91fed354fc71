# the cells fill 71% of the rows left between the SRAMs' halos, so the
# target density must lie above that mean
set place_density 0.80
