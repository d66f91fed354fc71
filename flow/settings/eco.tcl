# the routed stage that the edits start from, and the router's report whose
# nets are routed again
set eco_source route
set eco_marker_report route_drc.rpt

# setup repair on extracted wires, then delay cells in front of the ends that
# meet hold by less than the target at either corner, one for every 10 ps
# short; the target covers the few ps by which the sign-off extraction
# differs from the flow's
set eco_setup_margin 0
set eco_hold_target 6
set eco_hold_step 10
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_setup_reserve 40

# the lite_clk root delay stays as the tree stage chose it
set eco_lite_balance 0
