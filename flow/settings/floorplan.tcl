# outline
set utilization 0.53
set aspect_ratio 1.5
set site_name asap7sc7p5t
set margin_rows 4
set margin_sites 30

# macros; 2.16 um is 8 rows and 45 M4 tracks
set macro_step 2.16
set macro_halo 2.0
set crossing_band 22.0
set weight_gap 4.0
set weight_keepout 10.0
set hash_west 62.0
set hash_channel 6.0
set feature_channel 7.0

# crossing stages
set stage_reach 10.0

# pins: edge, stretch and ports in order from the west or south end; the
# stretch is a share of the edge on top and bottom, and um above the core's
# south edge on the sides
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_groups {
  top 0.02 0.30 {pt_tdata[*] pt_tuser[*] pt_tlast pt_tvalid pt_tready}
  top 0.46 0.52 {rst_n clk lite_clk lite_rst_n}
  top 0.53 0.64 {scan_en scan_in[*] scan_out[*]}
  top 0.66 0.98 {csr_awaddr[*] csr_awvalid csr_awready csr_wdata[*] csr_wstrb[*] csr_wvalid csr_wready csr_bresp[*] csr_bvalid csr_bready csr_araddr[*] csr_arvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid csr_rready}
  bottom 0.20 0.80 {vox_tdata[*] vox_tuser[*] vox_tlast vox_tvalid vox_tready}
  left 0.5 20.0 {isp_in[*]}
  right 0.5 20.0 {isp_out[*]}
}

# the groups above made release 1.0's pins, which its committed pin order now
# holds, so that a new synthesis cannot move them
set pin_file views/vfe_top.pins

# signal routing
# M1 carries only pin shapes: router wires on M1 over the cells widened M1
# next to the cells' own V0 cuts (V0.M1.AUX.3)
set signal_layers M2-M7
