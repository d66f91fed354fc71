// one clock for the proofs: lite_clk ticks on the clk edges that lite_tick
// selects, through a clock gate that the preparation turns into an enable
module vfe_formal (
  input  logic         clk,
  input  logic         lite_tick,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic [63:0]  pt_tdata,
  input  logic [0:0]   pt_tuser,
  input  logic         pt_tlast,
  input  logic         pt_tvalid,
  output logic         pt_tready,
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
  output logic [127:0] vox_tdata,
  output logic [1:0]   vox_tuser,
  output logic         vox_tlast,
  output logic         vox_tvalid,
  input  logic         vox_tready,
  input  logic [287:0] isp_in,
  output logic [287:0] isp_out
);
  logic        lite_clk;
  logic [16:0] scan_out;
  (* keep *) logic [2:0] prefix_q = 3'd0;
  (* keep *) logic power_up;
  (* keep *) logic checked;
  logic        rst_n_held;
  logic        lite_rst_n_held;
  logic        lite_tick_held;

  // both resets held for the first four clk edges
  always_ff @(posedge clk) begin
    if (prefix_q != 3'd4) begin
      prefix_q <= prefix_q + 3'd1;
    end
  end

  assign power_up = prefix_q == 3'd0;
  assign checked = prefix_q == 3'd4;
  assign rst_n_held = rst_n & checked;
  assign lite_rst_n_held = lite_rst_n & checked;
  assign lite_tick_held = lite_tick | ~checked;

  ICGx1_ASAP7_75t_L u_lite_gate (
    .CLK(clk),
    .ENA(lite_tick_held),
    .SE(1'b0),
    .GCLK(lite_clk)
  );

  vfe_top u_top (
    .*,
    .rst_n(rst_n_held),
    .lite_rst_n(lite_rst_n_held),
    .scan_en(1'b0),
    .scan_in(17'd0)
  );
endmodule
