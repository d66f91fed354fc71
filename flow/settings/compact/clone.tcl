# setup repair after the tree remapped logic onto two lane-control clones of
# the 1.2 GHz grade's first layout, so each clone keeps one load free
set spare_loads 1
