# buffer for input ports that reach logic
set port_buffer BUFx4_ASAP7_75t_L

# tree cells, low threshold like the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set max_skew 30

# sinks a leaf takes at most; empty leaves it to the tree builder
set sink_cluster_size ""

# trunk on M5 and M6 at twice the spacing, estimated as M5
# the width stays single because the kit's width table goes from 24 nm
# straight to 120 nm
set clock_rc_layer M5
set trunk_layers M5-M6
set trunk_rule clock_trunk
set trunk_width_scale 1
set trunk_spacing_scale 2

# lite_clk is delayed at its root to the mean insertion of clk
set root_delay_buffer BUFx2_ASAP7_75t_L

# SRAM clock pins lead the registers that drive them, measured at the fast corner
set sram_lead 50
set sram_lead_scene ff
set sram_lead_tolerance 8
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_buffer_offset 3.0
set fanin_depth 8

# hold is repaired after the tree as well as on global routes
set cts_hold_repair 1

# repair, with a share of each slew and load limit in percent kept for routing
set slew_margin 10
set setup_margin 10
set hold_margin 4
set max_displacement 30

# the delay cells are barred from repair elsewhere and are freed for the hold
# pass alone, where one gives three to four times a small buffer's delay per site
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# chains are ordered again by clock arrival at the slow corner, where the
# shift hops' hold misses were largest before the reorder
set scan_order_scene ss

# lead of the data ports' input registers on the rest of their tree, within
# the 5% of the period that port registers may stray from the mean arrival
set port_lead 30
set port_lead_skip {^(clk|lite_clk|rst_n|lite_rst_n|scan_en|scan_in\[[0-9]+\])$}

# gated branches moved to another tap after the tree, as gate, the registers
# whose mean arrival the branch is set against (loaders or loads) and the
# lead in ps on that mean; none before release 1.5
set gate_retap {}
set gate_retap_scene ff
set gate_fanin_depth 4

# least SRAM lead, the hold of the fastest flop at FF; a gate in front of an
# SRAM's pin buffer stands this far above it, in microns
set sram_lead_min 36
set sram_gate_offset 0.54
