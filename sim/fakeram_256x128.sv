module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic       we_in,
  input  logic [127:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);
  sram_model #(.BITS(128), .DEPTH(256), .ADDR_WIDTH(8)) u_array (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in),
    .wd_in(wd_in), .rd_out(rd_out)
  );

  // feature writes are logged for the bench's latency measurement
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      sram_log_pkg::feature_writes++;
      sram_log_pkg::last_feature_write_ps = $time;
    end
  end
endmodule
