module vfe_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  bcast_act,
  input  logic [7:0]  weight,
  input  logic        acc_enable,
  input  logic        acc_first,
  output logic [31:0] acc
);
  logic signed [7:0]  act_q;
  logic signed [7:0]  weight_q;
  logic signed [15:0] product_q;
  logic [31:0]        acc_q;
  logic [31:0]        acc_base;
  logic               acc_clk;

  // operands and product
  always_ff @(posedge clk) begin
    act_q <= bcast_act;
    weight_q <= weight;
    product_q <= act_q * weight_q;
  end

  // accumulator
  vfe_clock_gate u_acc_gate (
    .clk(clk),
    .enable(acc_enable),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  assign acc_base = acc_first ? 32'd0 : acc_q;

  always_ff @(posedge acc_clk) begin
    acc_q <= acc_base + {{16{product_q[15]}}, product_q};
  end

  assign acc = acc_q;
endmodule
