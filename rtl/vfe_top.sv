module vfe_top (
  // clocks and resets
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // point stream
  input  logic [63:0]  pt_tdata,
  input  logic [0:0]   pt_tuser,
  input  logic         pt_tlast,
  input  logic         pt_tvalid,
  output logic         pt_tready,

  // control registers
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  output logic [1:0]   csr_bresp,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  input  logic [11:0]  csr_araddr,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_rvalid,
  input  logic         csr_rready,

  // voxel stream
  output logic [127:0] vox_tdata,
  output logic [1:0]   vox_tuser,
  output logic         vox_tlast,
  output logic         vox_tvalid,
  input  logic         vox_tready,

  // crossing bus
  input  logic [287:0] isp_in,
  output logic [287:0] isp_out,

  // scan
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic        ctrl_enable;
  logic [15:0] pitch_x;
  logic [15:0] pitch_y;
  logic [15:0] pitch_z;
  logic [4:0]  shift1;
  logic [4:0]  shift2;
  logic        status_ready;
  logic        status_idle;
  logic        status_tile;
  logic        status_drain;
  logic [31:0] count_points;
  logic [31:0] count_range;
  logic [31:0] count_probe;
  logic [31:0] count_voxel;
  logic [31:0] count_tiles;
  logic [31:0] count_discards;
  logic        win_req;
  logic        win_we;
  logic        win_mem;
  logic [5:0]  win_row;
  logic [2:0]  win_word;
  logic [31:0] win_wdata;
  logic [3:0]  win_wstrb;
  logic        win_ack;
  logic        win_err;
  logic [31:0] win_rdata;

  vfe_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pt_tdata(pt_tdata),
    .pt_tuser(pt_tuser),
    .pt_tlast(pt_tlast),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .vox_tdata(vox_tdata),
    .vox_tuser(vox_tuser),
    .vox_tlast(vox_tlast),
    .vox_tvalid(vox_tvalid),
    .vox_tready(vox_tready),
    .ctrl_enable(ctrl_enable),
    .pitch_x_reg(pitch_x),
    .pitch_y_reg(pitch_y),
    .pitch_z_reg(pitch_z),
    .shift1_reg(shift1),
    .shift2_reg(shift2),
    .status_ready(status_ready),
    .status_idle(status_idle),
    .status_tile(status_tile),
    .status_drain(status_drain),
    .count_points(count_points),
    .count_range(count_range),
    .count_probe(count_probe),
    .count_voxel(count_voxel),
    .count_tiles(count_tiles),
    .count_discards(count_discards),
    .win_req(win_req),
    .win_we(win_we),
    .win_mem(win_mem),
    .win_row(win_row),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_wstrb(win_wstrb),
    .win_ack(win_ack),
    .win_err(win_err),
    .win_rdata(win_rdata)
  );

  vfe_csr u_csr (
    .lite_clk(lite_clk),
    .lite_rst_n(lite_rst_n),
    .scan_en(scan_en),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .ctrl_enable(ctrl_enable),
    .pitch_x(pitch_x),
    .pitch_y(pitch_y),
    .pitch_z(pitch_z),
    .shift1(shift1),
    .shift2(shift2),
    .status_ready(status_ready),
    .status_idle(status_idle),
    .status_tile(status_tile),
    .status_drain(status_drain),
    .count_points(count_points),
    .count_range(count_range),
    .count_probe(count_probe),
    .count_voxel(count_voxel),
    .count_tiles(count_tiles),
    .count_discards(count_discards),
    .win_req(win_req),
    .win_we(win_we),
    .win_mem(win_mem),
    .win_row(win_row),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_wstrb(win_wstrb),
    .win_ack(win_ack),
    .win_err(win_err),
    .win_rdata(win_rdata)
  );

  vfe_crossing u_crossing (
    .clk(clk),
    .isp_in(isp_in),
    .isp_out(isp_out)
  );

  // the flow replaces every flop with a scan flop and stitches the chains
  assign scan_out = 17'd0;
endmodule
