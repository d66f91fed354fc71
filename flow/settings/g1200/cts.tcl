# hold is repaired on global routes alone: after the tree the flow's estimate
# put the bank B registers of the requantizer up to 33 ps behind the lane
# accumulators that load them, and the delay cells it added there were not
# needed on the routed tree (run grade-3)
set cts_hold_repair 0
