module vfe_sram_hash (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);
  // no access during scan shift, so shifting never writes the array
  logic enable;

  assign enable = ce & ~scan_en;

  fakeram7_256x34 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );
endmodule
