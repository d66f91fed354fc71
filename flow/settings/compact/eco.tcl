# the lite_clk root delay is set again from the extracted trees, because the
# 1.2 GHz grade's routed clk tree came out 12 ps faster than the estimate
# that its delay buffers were chosen by
set eco_lite_balance 1
