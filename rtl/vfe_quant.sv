module vfe_quant (
  input  logic            clk,
  input  logic            rst_q,
  input  logic            scan_en,

  // point in cycle 1 and tile configuration
  input  logic            pt_start,
  input  logic [63:0]     beat,
  input  logic [15:0]     origin_x,
  input  logic [15:0]     origin_y,
  input  logic [15:0]     origin_z,
  input  logic [15:0]     pitch_x,
  input  logic [15:0]     pitch_y,
  input  logic [15:0]     pitch_z,

  // voxel coordinate in cycle 5
  output logic            point_valid,
  output logic            in_range,
  output logic            range_drop,
  output logic [9:0]      voxel_x,
  output logic [9:0]      voxel_y,
  output logic [4:0]      voxel_z,

  // feature bytes in cycle 5
  output logic            feat_valid,
  output logic [6:0][7:0] feat
);
  logic               valid2_q;
  logic               valid3_q;
  logic               valid4_q;
  logic               valid5_q;
  logic               stage2_clk;
  logic               stage3_clk;
  logic               stage4_clk;
  logic               stage5_clk;
  logic               stage5_enable;

  logic signed [16:0] point_x;
  logic signed [16:0] point_y;
  logic signed [16:0] point_z;
  logic signed [16:0] corner_x;
  logic signed [16:0] corner_y;
  logic signed [16:0] corner_z;
  logic signed [16:0] diff_x_q;
  logic signed [16:0] diff_y_q;
  logic signed [16:0] diff_z_q;
  logic [6:0]         intensity2_q;

  logic signed [8:0]  pitch_x_low;
  logic signed [8:0]  pitch_x_high;
  logic signed [8:0]  pitch_y_low;
  logic signed [8:0]  pitch_y_high;
  logic signed [8:0]  pitch_z_low;
  logic signed [8:0]  pitch_z_high;
  logic signed [24:0] low_x_q;
  logic signed [24:0] high_x_q;
  logic signed [24:0] low_y_q;
  logic signed [24:0] high_y_q;
  logic signed [24:0] low_z_q;
  logic signed [24:0] high_z_q;
  logic [6:0]         intensity3_q;

  logic [24:0]        product_x;
  logic [24:0]        product_y;
  logic [24:0]        product_z;
  logic [24:0]        scaled_x_q;
  logic [24:0]        scaled_y_q;
  logic [24:0]        scaled_z_q;
  logic [6:0]         intensity4_q;

  logic               range_next;
  logic [7:0]         offset_x_q;
  logic [7:0]         offset_y_q;
  logic [7:0]         offset_z_q;
  logic [6:0]         intensity5_q;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
    end else begin
      valid2_q <= pt_start;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
    end
  end

  // cycle 2: offset from the tile origin
  assign point_x = {beat[15], beat[15:0]};
  assign point_y = {beat[31], beat[31:16]};
  assign point_z = {beat[47], beat[47:32]};
  assign corner_x = {origin_x[15], origin_x};
  assign corner_y = {origin_y[15], origin_y};
  assign corner_z = {origin_z[15], origin_z};

  vfe_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(pt_start),
    .scan_en(scan_en),
    .gclk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    diff_x_q <= point_x - corner_x;
    diff_y_q <= point_y - corner_y;
    diff_z_q <= point_z - corner_z;
    intensity2_q <= beat[55:49];
  end

  // cycle 3: two 17x8 partial products per axis
  assign pitch_x_low = {1'b0, pitch_x[7:0]};
  assign pitch_x_high = {1'b0, pitch_x[15:8]};
  assign pitch_y_low = {1'b0, pitch_y[7:0]};
  assign pitch_y_high = {1'b0, pitch_y[15:8]};
  assign pitch_z_low = {1'b0, pitch_z[7:0]};
  assign pitch_z_high = {1'b0, pitch_z[15:8]};

  vfe_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(valid2_q),
    .scan_en(scan_en),
    .gclk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    low_x_q <= diff_x_q * pitch_x_low;
    high_x_q <= diff_x_q * pitch_x_high;
    low_y_q <= diff_y_q * pitch_y_low;
    high_y_q <= diff_y_q * pitch_y_high;
    low_z_q <= diff_z_q * pitch_z_low;
    high_z_q <= diff_z_q * pitch_z_high;
    intensity3_q <= intensity2_q;
  end

  // cycle 4: q[32:8]; the low eight bits of q carry nothing into it
  assign product_x = {{8{low_x_q[24]}}, low_x_q[24:8]} + high_x_q;
  assign product_y = {{8{low_y_q[24]}}, low_y_q[24:8]} + high_y_q;
  assign product_z = {{8{low_z_q[24]}}, low_z_q[24:8]} + high_z_q;

  vfe_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(valid3_q),
    .scan_en(scan_en),
    .gclk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    scaled_x_q <= product_x;
    scaled_y_q <= product_y;
    scaled_z_q <= product_z;
    intensity4_q <= intensity3_q;
  end

  // cycle 5: floor, range check and feature bytes
  assign range_next = (scaled_x_q[24:18] == 7'd0) & (scaled_y_q[24:18] == 7'd0) & (scaled_z_q[24:13] == 12'd0);
  assign stage5_enable = valid4_q | ~rst_q;

  vfe_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage5_enable),
    .scan_en(scan_en),
    .gclk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    if (!rst_q) begin
      in_range <= 1'b0;
      feat_valid <= 1'b0;
    end else begin
      in_range <= range_next;
      feat_valid <= range_next;
    end
  end

  always_ff @(posedge stage5_clk) begin
    voxel_x <= scaled_x_q[17:8];
    voxel_y <= scaled_y_q[17:8];
    voxel_z <= scaled_z_q[12:8];
    offset_x_q <= {~scaled_x_q[7], scaled_x_q[6:0]};
    offset_y_q <= {~scaled_y_q[7], scaled_y_q[6:0]};
    offset_z_q <= {~scaled_z_q[7], scaled_z_q[6:0]};
    intensity5_q <= intensity4_q;
  end

  assign point_valid = valid5_q;
  assign range_drop = valid5_q & ~in_range;

  // offsets from the voxel centre, position in the tile, intensity
  assign feat[0] = offset_x_q;
  assign feat[1] = offset_y_q;
  assign feat[2] = offset_z_q;
  assign feat[3] = {1'b0, voxel_x[9:3]};
  assign feat[4] = {1'b0, voxel_y[9:3]};
  assign feat[5] = {1'b0, voxel_z, 2'b00};
  assign feat[6] = {1'b0, intensity5_q};
endmodule
