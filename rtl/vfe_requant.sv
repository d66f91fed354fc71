module vfe_requant (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         go,
  input  logic [31:0]  acc,
  input  logic [4:0]   shift,
  input  logic         param_load,
  input  logic [191:0] param_row,
  output logic [6:0]   y
);
  logic [191:0] param_q;
  logic [1:0]   slot_q;
  logic [31:0]  bias;
  logic [15:0]  scale;

  logic               valid_sum_q;
  logic               valid_product_q;
  logic               valid_scaled_q;
  logic signed [32:0] sum_q;
  logic [15:0]        scale_q;
  logic [4:0]         shift_sum_q;
  logic signed [40:0] low_q;
  logic signed [40:0] high_q;
  logic [4:0]         shift_product_q;
  logic signed [49:0] scaled_q;
  logic [4:0]         shift_scaled_q;
  logic [6:0]         y_q;

  logic signed [40:0] low_product;
  logic signed [40:0] high_product;
  logic [49:0]        round;
  logic signed [49:0] shifted;

  logic param_clk;
  logic sum_clk;
  logic product_clk;
  logic scaled_clk;
  logic y_clk;

  // parameter row, four channels
  vfe_clock_gate u_param_gate (
    .clk(clk),
    .enable(param_load),
    .scan_en(scan_en),
    .gclk(param_clk)
  );

  always_ff @(posedge param_clk) begin
    param_q <= param_row;
  end

  always_ff @(posedge clk) begin
    if (param_load) begin
      slot_q <= 2'd0;
    end else if (go) begin
      slot_q <= slot_q + 2'd1;
    end
  end

  assign bias = param_q[48*slot_q +: 32];
  assign scale = param_q[48*slot_q + 32 +: 16];

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sum_q <= 1'b0;
      valid_product_q <= 1'b0;
      valid_scaled_q <= 1'b0;
    end else begin
      valid_sum_q <= go;
      valid_product_q <= valid_sum_q;
      valid_scaled_q <= valid_product_q;
    end
  end

  // bias add
  vfe_clock_gate u_sum_gate (
    .clk(clk),
    .enable(go),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= $signed({acc[31], acc}) + $signed({bias[31], bias});
    scale_q <= scale;
    shift_sum_q <= shift;
  end

  // scale multiply, first stage: two 33x8 partial products
  assign low_product = sum_q * $signed({1'b0, scale_q[7:0]});
  assign high_product = sum_q * $signed({1'b0, scale_q[15:8]});

  vfe_clock_gate u_product_gate (
    .clk(clk),
    .enable(valid_sum_q),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    low_q <= low_product;
    high_q <= high_product;
    shift_product_q <= shift_sum_q;
  end

  // second stage: sum of the halves and the rounding constant
  assign round = (shift_product_q == 5'd0) ? 50'd0 : 50'd1 << (shift_product_q - 5'd1);

  vfe_clock_gate u_scaled_gate (
    .clk(clk),
    .enable(valid_product_q),
    .scan_en(scan_en),
    .gclk(scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled_q <= 50'(low_q) + (50'(high_q) <<< 8) + $signed(round);
    shift_scaled_q <= shift_product_q;
  end

  // shift, relu and saturation to 0..127
  assign shifted = scaled_q >>> shift_scaled_q;

  vfe_clock_gate u_y_gate (
    .clk(clk),
    .enable(valid_scaled_q),
    .scan_en(scan_en),
    .gclk(y_clk)
  );

  always_ff @(posedge y_clk) begin
    if (scaled_q[49]) begin
      y_q <= 7'd0;
    end else if (|shifted[49:7]) begin
      y_q <= 7'd127;
    end else begin
      y_q <= shifted[6:0];
    end
  end

  assign y = y_q;
endmodule
