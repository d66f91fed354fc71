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
endmodule
