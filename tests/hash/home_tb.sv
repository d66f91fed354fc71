module home_tb;
  import vfe_model_pkg::*;

  logic        clk = 1'b0;
  logic        rst_q = 1'b0;
  logic        point_valid = 1'b0;
  logic [9:0]  voxel_x = '0;
  logic [9:0]  voxel_y = '0;
  logic [4:0]  voxel_z = '0;
  logic [24:0] sent[$];
  longint      checked = 0;
  longint      mismatches = 0;
  longint      last_key;

  vfe_hash dut (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(1'b0),
    .point_valid(point_valid),
    .in_range(1'b1),
    .voxel_x(voxel_x),
    .voxel_y(voxel_y),
    .voxel_z(voxel_z),
    .tile_open(1'b0),
    .vox_valid(),
    .vox_new(),
    .vox_index(),
    .site_append(),
    .site_update(),
    .probe_drop(),
    .voxel_drop(),
    .voxel_count(),
    .clear_done(),
    .drain_h_ce(1'b0),
    .drain_h_we(1'b0),
    .drain_h_addr(8'd0),
    .h0_rdata(),
    .h1_rdata()
  );

  always #1 clk = ~clk;

  // a key every cycle; its home slot is in home_q two edges later
  initial begin
    if (!$value$plusargs("keys=%d", last_key)) begin
      last_key = 64'd1 << 25;
    end
    repeat (4) @(negedge clk);
    rst_q = 1'b1;
    for (longint key = 0; key < last_key + 2; key++) begin
      @(negedge clk);
      if (sent.size() == 2) begin
        logic [24:0] old;
        int expected;
        old = sent.pop_front();
        expected = home_slot(old[9:0], old[19:10], old[24:20]);
        checked++;
        if (int'(dut.home_q) != expected) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("home x %0d y %0d z %0d: %0d, expected %0d", old[9:0], old[19:10], old[24:20], dut.home_q, expected);
          end
        end
      end
      point_valid = 1'b1;
      {voxel_z, voxel_y, voxel_x} = 25'(key);
      sent.push_back(25'(key));
    end
    $display("home_keys %0d", checked);
    $display("home_mismatches %0d", mismatches);
    $finish;
  end
endmodule
