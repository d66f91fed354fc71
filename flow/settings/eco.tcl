# the routed stage that the edits start from, and the router's report whose
# nets are routed again
set eco_source route
set eco_marker_report route_drc.rpt

# rounds of repair on extracted wires
set eco_rounds 1
set eco_setup_margin 0
set eco_hold_margin 0
