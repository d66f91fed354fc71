# release 1.3 takes the smaller SoC slot: a core of 468 rows of 3,510 sites
# (189.54 x 126.36 um) inside release 1.1's margins, die 192.78 x 128.52 um
set core_rows 468
set core_sites 3510

# the hash row moves west into the gap between the weight keep-out and the
# feature row, which now starts 20 um further west than release 1.1's row;
# 8 um of rows stay between the keep-out and H0 for the logic in front of
# WB's write and address pins, which face the hash row above 82 um
set hash_west 53.4

# pins in release 1.1's order and layers, each group at the start of its
# stretch on the new edges; the point and control ports sit over the input,
# quantizer and control registers, which move to the north-east strip
unset pin_file
set pin_order_file views/release_1_1/vfe_top.pins
set pin_groups {
  top 0.47 0.50 {pt_tdata[*] pt_tuser[*] pt_tlast pt_tvalid pt_tready}
  top 0.50 0.51 {rst_n clk lite_clk lite_rst_n}
  top 0.52 0.54 {scan_en scan_in[*] scan_out[*]}
  top 0.62 0.66 {csr_awaddr[*] csr_awvalid csr_awready csr_wdata[*] csr_wstrb[*] csr_wvalid csr_wready csr_bresp[*] csr_bvalid csr_bready csr_araddr[*] csr_arvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid csr_rready}
  bottom 0.66 0.70 {vox_tdata[*] vox_tuser[*] vox_tlast vox_tvalid vox_tready}
  left 2.0 20.0 {isp_in[*]}
  right 2.0 20.0 {isp_out[*]}
}
