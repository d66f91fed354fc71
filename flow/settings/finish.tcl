# the stage whose database is handed off
set final_stage route

# cells without logic, left out of the hand-off netlist
set physical_cells {TAPCELL* FILLER* DECAP*}

# layouts of the cells; the kit ships no layout of its SRAMs, which stay empty
set cell_layouts {asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds}
set empty_cells {fakeram.*}

# a pin within this distance of a die edge lies on it
set edge_tolerance 1.0
