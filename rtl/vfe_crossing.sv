module vfe_crossing (
  input  logic         clk,
  input  logic [287:0] isp_in,
  output logic [287:0] isp_out
);
  logic [287:0] stage1_q;
  logic [287:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= isp_in;
    stage2_q <= stage1_q;
  end

  assign isp_out = stage2_q;
endmodule
