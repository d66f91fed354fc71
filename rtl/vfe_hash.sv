module vfe_hash (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,

  // voxel coordinate from the quantizer, cycle 5
  input  logic        point_valid,
  input  logic        in_range,
  input  logic [9:0]  voxel_x,
  input  logic [9:0]  voxel_y,
  input  logic [4:0]  voxel_z,
  input  logic        tile_open,

  // lookup result, cycle 20
  output logic        vox_valid,
  output logic        vox_new,
  output logic [7:0]  vox_index,
  output logic        site_append,
  output logic        site_update,
  output logic        probe_drop,
  output logic        voxel_drop,
  output logic [8:0]  voxel_count,
  output logic        clear_done,

  // drain access, both banks at one address
  input  logic        drain_h_ce,
  input  logic        drain_h_we,
  input  logic [7:0]  drain_h_addr,
  output logic [33:0] h0_rdata,
  output logic [33:0] h1_rdata
);
  localparam logic [8:0] LAST_SLOT = 9'(vfe_pkg::HASH_SLOTS - 1);

  logic        busy_q;
  logic [4:0]  step_q;
  logic        lookup_q;
  logic [24:0] key;
  logic [24:0] spread;
  logic [10:0] digit_sum_q;
  logic        digit_clk;
  logic        digit_enable;
  logic [9:0]  fold_once;
  logic [8:0]  fold_twice;
  logic [8:0]  home_q;
  logic        home_load;
  logic        home_clk;
  logic        probe_clk;
  logic        compare_clk;
  logic        found_clk;

  logic        probe_issue;
  logic [8:0]  probe_slot_next;
  logic [8:0]  probe_slot_q;
  logic        probe_valid_q;
  logic [8:0]  slot_d1_q;
  logic [8:0]  slot_d2_q;
  logic        compare_window;
  logic [33:0] entry;
  logic        hit_q;
  logic        empty_q;
  logic [7:0]  entry_index_q;
  logic [8:0]  entry_slot_q;
  logic        decide_window;
  logic        decided_q;
  logic        found_hit_q;
  logic [8:0]  found_slot_q;
  logic [7:0]  found_index_q;

  logic        result_step;
  logic        match;
  logic        room;
  logic        fresh;
  logic        result_enable;
  logic        result_clk;

  logic        clearing_q;
  logic [7:0]  clear_addr_q;

  logic        insert_issue;
  logic        bank0_req;
  logic        bank1_req;
  logic        bank0_ce_next;
  logic        bank1_ce_next;
  logic        bank_we_next;
  logic [7:0]  bank_addr_next;
  logic [33:0] bank_wdata_next;
  logic        h0_ce_q;
  logic        h1_ce_q;
  logic        h0_we_q;
  logic        h1_we_q;
  logic [7:0]  h0_addr_q;
  logic [7:0]  h1_addr_q;
  logic [33:0] h0_wdata_q;
  logic [33:0] h1_wdata_q;
  logic        h0_request_clk;
  logic        h1_request_clk;
  logic [33:0] h0_rd_out;
  logic [33:0] h1_rd_out;
  logic        h0_read_q;
  logic        h1_read_q;
  logic        h0_rdata_clk;
  logic        h1_rdata_clk;

  assign key = {voxel_z, voxel_y, voxel_x};

  // point steps 6 to 20
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy_q <= 1'b0;
      step_q <= 5'd0;
      lookup_q <= 1'b0;
    end else if (point_valid) begin
      busy_q <= 1'b1;
      step_q <= 5'd6;
      lookup_q <= in_range;
    end else if (busy_q) begin
      busy_q <= (step_q != 5'd20);
      step_q <= step_q + 5'd1;
    end
  end

  // cycle 6: digit sum of the permuted key
  assign spread[3:0] = voxel_x[3:0];
  assign spread[7:4] = voxel_y[3:0];
  assign spread[8] = voxel_z[0];
  assign spread[9] = voxel_x[6];
  assign spread[10] = voxel_y[8];
  assign spread[11] = voxel_z[4];
  assign spread[12] = voxel_x[7];
  assign spread[13] = voxel_z[3];
  assign spread[14] = voxel_x[5];
  assign spread[15] = voxel_x[9];
  assign spread[16] = voxel_z[2];
  assign spread[17] = voxel_x[4];
  assign spread[18] = voxel_y[5];
  assign spread[19] = voxel_y[9];
  assign spread[20] = voxel_y[4];
  assign spread[21] = voxel_y[6];
  assign spread[22] = voxel_y[7];
  assign spread[23] = voxel_x[8];
  assign spread[24] = voxel_z[1];

  assign digit_enable = point_valid & in_range;

  vfe_clock_gate u_digit_gate (
    .clk(clk),
    .enable(digit_enable),
    .scan_en(scan_en),
    .gclk(digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit_sum_q <= {2'b00, spread[8:0]} + {2'b00, spread[17:9]} + {4'b0000, spread[24:18]};
  end

  // cycle 7: end-around carry folds to mod 511, and all ones is slot 0
  assign fold_once = {1'b0, digit_sum_q[8:0]} + {8'd0, digit_sum_q[10:9]};
  assign fold_twice = fold_once[8:0] + {8'd0, fold_once[9]};

  assign home_load = busy_q & lookup_q & (step_q == 5'd6);

  vfe_clock_gate u_home_gate (
    .clk(clk),
    .enable(home_load),
    .scan_en(scan_en),
    .gclk(home_clk)
  );

  always_ff @(posedge home_clk) begin
    home_q <= (&fold_twice) ? 9'd0 : fold_twice;
  end

  // cycles 8 to 15: probe k reads slot home + k, wrapping from 510 to 0
  assign probe_issue = busy_q & lookup_q & (step_q >= 5'd7) & (step_q <= 5'd14);
  assign probe_slot_next = (step_q == 5'd7) ? home_q : ((probe_slot_q == LAST_SLOT) ? 9'd0 : probe_slot_q + 9'd1);

  vfe_clock_gate u_probe_gate (
    .clk(clk),
    .enable(probe_issue),
    .scan_en(scan_en),
    .gclk(probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_slot_q <= probe_slot_next;
  end

  always_ff @(posedge clk) begin
    slot_d1_q <= probe_slot_q;
    slot_d2_q <= slot_d1_q;
  end

  // cycles 10 to 17: compare one stage after the read register
  assign compare_window = busy_q & lookup_q & (step_q >= 5'd10) & (step_q <= 5'd17);
  assign entry = slot_d2_q[0] ? h1_rdata : h0_rdata;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      probe_valid_q <= 1'b0;
    end else begin
      probe_valid_q <= compare_window;
    end
  end

  vfe_clock_gate u_compare_gate (
    .clk(clk),
    .enable(compare_window),
    .scan_en(scan_en),
    .gclk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    hit_q <= entry[33] & (entry[32:8] == key);
    empty_q <= ~entry[33];
    entry_index_q <= entry[7:0];
    entry_slot_q <= slot_d2_q;
  end

  // cycles 11 to 18: the first probe that is empty or matches decides
  assign decide_window = probe_valid_q & ~decided_q & (hit_q | empty_q);

  always_ff @(posedge clk) begin
    if (!rst_q || point_valid) begin
      decided_q <= 1'b0;
    end else if (decide_window) begin
      decided_q <= 1'b1;
    end
  end

  vfe_clock_gate u_found_gate (
    .clk(clk),
    .enable(decide_window),
    .scan_en(scan_en),
    .gclk(found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_hit_q <= hit_q;
    found_slot_q <= entry_slot_q;
    found_index_q <= entry_index_q;
  end

  // cycle 19: outcome, registered for cycle 20
  assign result_step = busy_q & (step_q == 5'd19);
  assign match = lookup_q & decided_q & found_hit_q;
  assign fresh = lookup_q & decided_q & ~found_hit_q;
  assign room = ~voxel_count[8];
  assign result_enable = result_step | ~rst_q;

  vfe_clock_gate u_result_gate (
    .clk(clk),
    .enable(result_enable),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_q) begin
      vox_valid <= 1'b0;
      vox_new <= 1'b0;
      vox_index <= 8'd0;
    end else begin
      vox_valid <= match | (fresh & room);
      vox_new <= fresh & room;
      vox_index <= (fresh & room) ? voxel_count[7:0] : found_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      site_append <= 1'b0;
      site_update <= 1'b0;
      probe_drop <= 1'b0;
      voxel_drop <= 1'b0;
    end else begin
      site_append <= result_step & fresh & room;
      site_update <= result_step & match;
      probe_drop <= result_step & lookup_q & ~decided_q;
      voxel_drop <= result_step & fresh & ~room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || tile_open) begin
      voxel_count <= 9'd0;
    end else if (result_step & fresh & room) begin
      voxel_count <= voxel_count + 9'd1;
    end
  end

  // sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clearing_q <= 1'b1;
      clear_addr_q <= 8'd0;
    end else if (clearing_q) begin
      clearing_q <= (clear_addr_q != 8'hff);
      clear_addr_q <= clear_addr_q + 8'd1;
    end
  end

  assign clear_done = ~clearing_q;

  // bank requests: probe, insert, drain and sweep
  assign insert_issue = result_step & fresh & room;
  assign bank0_req = (probe_issue & ~probe_slot_next[0]) | (insert_issue & ~found_slot_q[0]);
  assign bank1_req = (probe_issue & probe_slot_next[0]) | (insert_issue & found_slot_q[0]);
  assign bank0_ce_next = bank0_req | drain_h_ce | clearing_q;
  assign bank1_ce_next = bank1_req | drain_h_ce | clearing_q;

  always_comb begin
    bank_we_next = 1'b0;
    bank_addr_next = 8'd0;
    bank_wdata_next = 34'd0;
    if (probe_issue) begin
      bank_addr_next = probe_slot_next[8:1];
    end else if (insert_issue) begin
      bank_we_next = 1'b1;
      bank_addr_next = found_slot_q[8:1];
      bank_wdata_next = {1'b1, key, voxel_count[7:0]};
    end else if (drain_h_ce) begin
      bank_we_next = drain_h_we;
      bank_addr_next = drain_h_addr;
    end else if (clearing_q) begin
      bank_we_next = 1'b1;
      bank_addr_next = clear_addr_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      h0_ce_q <= 1'b0;
      h1_ce_q <= 1'b0;
    end else begin
      h0_ce_q <= bank0_ce_next;
      h1_ce_q <= bank1_ce_next;
    end
  end

  vfe_clock_gate u_h0_request_gate (
    .clk(clk),
    .enable(bank0_ce_next),
    .scan_en(scan_en),
    .gclk(h0_request_clk)
  );

  vfe_clock_gate u_h1_request_gate (
    .clk(clk),
    .enable(bank1_ce_next),
    .scan_en(scan_en),
    .gclk(h1_request_clk)
  );

  always_ff @(posedge h0_request_clk) begin
    h0_we_q <= bank_we_next;
    h0_addr_q <= bank_addr_next;
    h0_wdata_q <= bank_wdata_next;
  end

  always_ff @(posedge h1_request_clk) begin
    h1_we_q <= bank_we_next;
    h1_addr_q <= bank_addr_next;
    h1_wdata_q <= bank_wdata_next;
  end

  vfe_sram_hash u_h0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(h0_ce_q),
    .we(h0_we_q),
    .addr(h0_addr_q),
    .wdata(h0_wdata_q),
    .rdata(h0_rd_out)
  );

  vfe_sram_hash u_h1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(h1_ce_q),
    .we(h1_we_q),
    .addr(h1_addr_q),
    .wdata(h1_wdata_q),
    .rdata(h1_rd_out)
  );

  // read registers, loaded in the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      h0_read_q <= 1'b0;
      h1_read_q <= 1'b0;
    end else begin
      h0_read_q <= h0_ce_q & ~h0_we_q;
      h1_read_q <= h1_ce_q & ~h1_we_q;
    end
  end

  vfe_clock_gate u_h0_rdata_gate (
    .clk(clk),
    .enable(h0_read_q),
    .scan_en(scan_en),
    .gclk(h0_rdata_clk)
  );

  vfe_clock_gate u_h1_rdata_gate (
    .clk(clk),
    .enable(h1_read_q),
    .scan_en(scan_en),
    .gclk(h1_rdata_clk)
  );

  always_ff @(posedge h0_rdata_clk) begin
    h0_rdata <= h0_rd_out;
  end

  always_ff @(posedge h1_rdata_clk) begin
    h1_rdata <= h1_rd_out;
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // one requester a cycle on the hash banks
  request_owner : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
    $onehot0({probe_issue, insert_issue, drain_h_ce, clearing_q}));
`endif
endmodule
