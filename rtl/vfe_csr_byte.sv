module vfe_csr_byte #(
  parameter int WIDTH = 8
) (
  input  logic             lite_clk,
  input  logic             lite_rst_q,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);
  logic enable;
  logic byte_clk;

  assign enable = load | ~lite_rst_q;

  vfe_clock_gate u_gate (
    .clk(lite_clk),
    .enable(enable),
    .scan_en(scan_en),
    .gclk(byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    if (!lite_rst_q) begin
      value <= '0;
    end else begin
      value <= wdata;
    end
  end
endmodule
