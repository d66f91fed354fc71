# setup repair after the tree remapped logic onto two lane-control clones,
# which then drove 17 loads after routing (run grade-2), so each clone keeps
# one load free
set spare_loads 1
