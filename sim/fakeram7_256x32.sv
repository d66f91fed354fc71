module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic       we_in,
  input  logic [31:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);
  sram_model #(.BITS(32), .DEPTH(256), .ADDR_WIDTH(8)) u_array (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
    .wd_in(wd_in), .rd_out(rd_out)
  );
endmodule
