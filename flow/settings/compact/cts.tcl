# the tree of the smaller die takes no buffer above BUFx12f: with the stock
# list its first layout carried 93 BUFx16f and 226 BUFx12f against
# release 1.1's 28 and 100, and 4.4 mW of clock power against 3.5 mW
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# hold is repaired on global routes alone: after the tree the flow's
# estimate put the requantizer's registers late and padded 925 of its ends
# (run compact-18), as it did in the 1.2 GHz grade
set cts_hold_repair 0
