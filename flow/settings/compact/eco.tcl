# the lite_clk root delay is set again from the extracted trees, because the
# 1.2 GHz grade's routed clk tree came out 12 ps faster than the estimate
# that its delay buffers were chosen by
set eco_lite_balance 1

# setup is repaired up to release 1.1's sign-off slack, not only where it
# fails, since the denser placement left the lane multiply 1.7 ps short of it
set eco_setup_margin 35
