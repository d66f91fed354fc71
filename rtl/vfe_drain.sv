module vfe_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_q,
  input  logic              scan_en,

  // tile sequence and counts
  input  logic              tile_open,
  input  logic              tile_end,
  input  logic              tile_empty,
  input  logic [15:0]       tile_number,
  input  logic [8:0]        voxel_count,
  input  logic              pt_start,
  input  logic              range_drop,
  input  logic              probe_drop,
  input  logic              voxel_drop,
  output logic              drain_done,

  // hash banks, both at one address
  output logic              drain_h_ce,
  output logic              drain_h_we,
  output logic [7:0]        drain_h_addr,
  input  logic [8:0]        h0_slot,
  input  logic [8:0]        h1_slot,

  // active-site list
  output logic              drain_al_ce,
  output logic [7:0]        drain_al_addr,
  input  logic [31:0]       al_rdata,

  // feature memories
  output logic [3:0]        drain_f_ce,
  output logic [7:0]        drain_f_addr,
  input  logic [3:0][127:0] drain_f_rdata,

  // voxel stream
  output logic [127:0]      vox_tdata,
  output logic [1:0]        vox_tuser,
  output logic              vox_tlast,
  output logic              vox_tvalid,
  input  logic              vox_tready
);
  // the header and the coordinate reads start once the last point has left
  // the active-site list; features and output wait for its last feature write
  localparam logic [6:0] FILL_CYCLE = 7'd24;
  localparam logic [6:0] RELEASE_CYCLE = 7'(vfe_pkg::LAST_WRITE_CYCLE);
  localparam int ENTRIES = 3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_HEADER,
    PHASE_COORD,
    PHASE_FEATURE,
    PHASE_SLOTMAP,
    PHASE_FINISH
  } phase_t;

  localparam logic [1:0] SECTION_HEADER = 2'd0;
  localparam logic [1:0] SECTION_COORD = 2'd1;
  localparam logic [1:0] SECTION_FEATURE = 2'd2;
  localparam logic [1:0] SECTION_SLOTMAP = 2'd3;

  phase_t           phase_q;
  logic [6:0]       tile_cycle_q;
  logic             released_q;
  logic [7:0]       item_q;
  logic [2:0]       sub_q;
  logic [8:0]       coord_index;
  logic [8:0]       coord_next_base;
  logic [8:0]       voxel_next;
  logic             space;
  logic             slow_busy;
  logic             go;
  logic             step;
  logic             alloc;
  logic             header_write;
  logic [1:0]       lane_entry;
  logic [1:0]       beat_entry_q;
  logic [1:0]       alloc_section;
  logic             alloc_last;

  logic [3:0]       tile_event;
  logic [3:0][15:0] tile_counts;
  logic [127:0]     header;

  logic [1:0]       count_q;
  logic [1:0]       tail_q;
  logic [1:0]       head_q;
  logic [2:0]       filled_q;
  logic [1:0]       section_q [ENTRIES];
  logic             last_q [ENTRIES];
  logic [2:0][127:0] entry_data;

  logic             feature_issue;
  logic             f_valid_q;
  logic [1:0]       f_entry_q;
  logic [1:0]       f_part_q;
  logic [127:0]     f_beat;

  logic             slow_issue;
  logic [3:1]       slow_valid_q;
  logic [1:0]       slow_entry_q [3:1];
  logic [1:0]       slow_lane_q [3:1];
  logic [3:1]       slow_last_q;
  logic [3:1]       slow_zero_q;
  logic [3:1]       slow_mask_q;
  logic [3:1]       slow_slot_q;
  logic [15:0]      slot_even;
  logic [15:0]      slot_odd;
  logic [31:0]      slow_word;

  logic [127:0]     head_data;
  logic [1:0]       head_section;
  logic             head_last;
  logic             head_filled;
  logic             load_en;
  logic             head_ready;
  logic             pop;
  logic             slice_clk;
  logic             tile_sent_q;

  // per-tile counts for the header beat, saturating
  assign tile_event = {voxel_drop, probe_drop, range_drop, pt_start};

  for (genvar c = 0; c < 4; c++) begin : g_tile_count
    logic        count_enable;
    logic        count_clk;
    logic [15:0] tally_q;

    assign count_enable = (tile_event[c] & ~&tally_q) | tile_open | ~rst_q;

    vfe_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable),
      .scan_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_q || tile_open) begin
        tally_q <= 16'd0;
      end else begin
        tally_q <= tally_q + 16'd1;
      end
    end

    assign tile_counts[c] = tally_q;
  end

  assign header = {32'd0, tile_counts, 7'd0, voxel_count, tile_number};

  // wait for the last point
  always_ff @(posedge clk) begin
    if (!rst_q || phase_q == PHASE_IDLE) begin
      tile_cycle_q <= 7'd2;
    end else if (!released_q) begin
      tile_cycle_q <= tile_cycle_q + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || drain_done) begin
      released_q <= 1'b0;
    end else if (phase_q == PHASE_IDLE) begin
      released_q <= tile_end & tile_empty;
    end else if (tile_cycle_q == RELEASE_CYCLE) begin
      released_q <= 1'b1;
    end
  end

  // beat issue
  assign coord_index = {1'b0, item_q[5:0], sub_q[1:0]};
  assign coord_next_base = {({1'b0, item_q[5:0]} + 7'd1), 2'b00};
  assign voxel_next = {1'b0, item_q} + 9'd1;
  assign space = (count_q != 2'(ENTRIES));
  assign slow_busy = |slow_valid_q;

  always_comb begin
    go = 1'b0;
    case (phase_q)
      PHASE_HEADER: go = space;
      PHASE_COORD: go = (sub_q[1:0] != 2'd0) | space;
      PHASE_FEATURE: go = space & released_q & ~slow_busy;
      PHASE_SLOTMAP: go = (sub_q != 3'd0) | space;
      default: go = 1'b0;
    endcase
  end

  assign alloc = go & ((phase_q == PHASE_HEADER) | (phase_q == PHASE_FEATURE) | (sub_q == 3'd0));
  assign header_write = go & (phase_q == PHASE_HEADER);
  assign lane_entry = (sub_q == 3'd0) ? tail_q : beat_entry_q;
  assign alloc_last = (phase_q == PHASE_SLOTMAP) & (item_q[5:0] == 6'd63);

  always_comb begin
    alloc_section = SECTION_HEADER;
    case (phase_q)
      PHASE_COORD: alloc_section = SECTION_COORD;
      PHASE_FEATURE: alloc_section = SECTION_FEATURE;
      PHASE_SLOTMAP: alloc_section = SECTION_SLOTMAP;
      default: alloc_section = SECTION_HEADER;
    endcase
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      beat_entry_q <= tail_q;
    end
  end

  // drain sequence
  assign step = go & (phase_q != PHASE_HEADER);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase_q <= PHASE_IDLE;
      item_q <= 8'd0;
      sub_q <= 3'd0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (tile_end) begin
            phase_q <= tile_empty ? PHASE_HEADER : PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (tile_cycle_q == FILL_CYCLE - 7'd1) begin
            phase_q <= PHASE_HEADER;
          end
        end
        PHASE_HEADER: begin
          if (go) begin
            phase_q <= (voxel_count != 9'd0) ? PHASE_COORD : PHASE_SLOTMAP;
            item_q <= 8'd0;
            sub_q <= 3'd0;
          end
        end
        PHASE_COORD: begin
          if (step) begin
            sub_q <= {1'b0, sub_q[1:0] + 2'd1};
            if (sub_q[1:0] == 2'd3) begin
              item_q <= item_q + 8'd1;
              if (coord_next_base >= voxel_count) begin
                phase_q <= PHASE_FEATURE;
                item_q <= 8'd0;
              end
            end
          end
        end
        PHASE_FEATURE: begin
          if (step) begin
            sub_q <= {1'b0, sub_q[1:0] + 2'd1};
            if (sub_q[1:0] == 2'd3) begin
              item_q <= item_q + 8'd1;
              if (voxel_next == voxel_count) begin
                phase_q <= PHASE_SLOTMAP;
                item_q <= 8'd0;
              end
            end
          end
        end
        PHASE_SLOTMAP: begin
          if (step) begin
            sub_q <= sub_q + 3'd1;
            if (sub_q == 3'd7) begin
              item_q <= item_q + 8'd1;
              if (item_q[5:0] == 6'd63) begin
                phase_q <= PHASE_FINISH;
              end
            end
          end
        end
        default: begin
          if (tile_sent_q) begin
            phase_q <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign drain_done = (phase_q == PHASE_FINISH) & tile_sent_q;

  // memory requests
  assign drain_al_ce = go & (phase_q == PHASE_COORD) & (coord_index < voxel_count);
  assign drain_al_addr = coord_index[7:0];
  assign feature_issue = go & (phase_q == PHASE_FEATURE);
  assign drain_f_addr = item_q;
  assign drain_h_ce = go & (phase_q == PHASE_SLOTMAP);
  assign drain_h_we = sub_q[0];
  assign drain_h_addr = {item_q[5:0], sub_q[2:1]};

  always_comb begin
    drain_f_ce = 4'd0;
    drain_f_ce[sub_q[1:0]] = feature_issue;
  end

  // features land one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      f_valid_q <= 1'b0;
    end else begin
      f_valid_q <= feature_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_issue) begin
      f_entry_q <= tail_q;
      f_part_q <= sub_q[1:0];
    end
  end

  assign f_beat = drain_f_rdata[f_part_q];

  // coordinates and slot map land three cycles after the request
  assign slow_issue = (go & (phase_q == PHASE_COORD)) | (drain_h_ce & ~sub_q[0]);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slow_valid_q <= 3'd0;
    end else begin
      slow_valid_q <= {slow_valid_q[2:1], slow_issue};
    end
  end

  always_ff @(posedge clk) begin
    slow_entry_q[1] <= lane_entry;
    slow_lane_q[1] <= (phase_q == PHASE_SLOTMAP) ? sub_q[2:1] : sub_q[1:0];
    slow_last_q[1] <= (phase_q == PHASE_SLOTMAP) ? (sub_q[2:1] == 2'd3) : (sub_q[1:0] == 2'd3);
    slow_zero_q[1] <= (phase_q == PHASE_COORD) & (coord_index >= voxel_count);
    slow_mask_q[1] <= (item_q[5:0] == 6'd63) & (sub_q[2:1] == 2'd3);
    slow_slot_q[1] <= (phase_q == PHASE_SLOTMAP);
    slow_entry_q[2] <= slow_entry_q[1];
    slow_lane_q[2] <= slow_lane_q[1];
    slow_last_q[2] <= slow_last_q[1];
    slow_zero_q[2] <= slow_zero_q[1];
    slow_mask_q[2] <= slow_mask_q[1];
    slow_slot_q[2] <= slow_slot_q[1];
    slow_entry_q[3] <= slow_entry_q[2];
    slow_lane_q[3] <= slow_lane_q[2];
    slow_last_q[3] <= slow_last_q[2];
    slow_zero_q[3] <= slow_zero_q[2];
    slow_mask_q[3] <= slow_mask_q[2];
    slow_slot_q[3] <= slow_slot_q[2];
  end

  // slot 511 does not exist
  assign slot_even = {h0_slot[8], 7'd0, h0_slot[7:0]};
  assign slot_odd = slow_mask_q[3] ? 16'd0 : {h1_slot[8], 7'd0, h1_slot[7:0]};

  always_comb begin
    if (slow_slot_q[3]) begin
      slow_word = {slot_odd, slot_even};
    end else if (slow_zero_q[3]) begin
      slow_word = 32'd0;
    end else begin
      slow_word = al_rdata;
    end
  end

  // beat buffer, written by 32-bit lane
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic        lane_we;
      logic        lane_clk;
      logic [31:0] lane_data;
      logic [31:0] word_q;

      assign lane_we = (header_write & (tail_q == 2'(e))) | (f_valid_q & (f_entry_q == 2'(e))) | (slow_valid_q[3] & (slow_entry_q[3] == 2'(e)) & (slow_lane_q[3] == 2'(l)));

      always_comb begin
        if (header_write) begin
          lane_data = header[32*l +: 32];
        end else if (f_valid_q) begin
          lane_data = f_beat[32*l +: 32];
        end else begin
          lane_data = slow_word;
        end
      end

      vfe_clock_gate u_lane_gate (
        .clk(clk),
        .enable(lane_we),
        .scan_en(scan_en),
        .gclk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        word_q <= lane_data;
      end

      assign entry_data[e][32*l +: 32] = word_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_q <= 2'd0;
      tail_q <= 2'd0;
      head_q <= 2'd0;
      filled_q <= 3'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        section_q[e] <= SECTION_HEADER;
        last_q[e] <= 1'b0;
      end
    end else begin
      count_q <= count_q + {1'b0, alloc} - {1'b0, pop};
      if (alloc) begin
        tail_q <= (tail_q == 2'(ENTRIES - 1)) ? 2'd0 : tail_q + 2'd1;
        section_q[tail_q] <= alloc_section;
        last_q[tail_q] <= alloc_last;
      end
      if (pop) begin
        head_q <= (head_q == 2'(ENTRIES - 1)) ? 2'd0 : head_q + 2'd1;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (pop && head_q == 2'(e)) begin
          filled_q[e] <= 1'b0;
        end else if (header_write && tail_q == 2'(e)) begin
          filled_q[e] <= 1'b1;
        end else if (f_valid_q && f_entry_q == 2'(e)) begin
          filled_q[e] <= 1'b1;
        end else if (slow_valid_q[3] && slow_last_q[3] && slow_entry_q[3] == 2'(e)) begin
          filled_q[e] <= 1'b1;
        end
      end
    end
  end

  // output register slice
  always_comb begin
    case (head_q)
      2'd1: begin
        head_data = entry_data[1];
        head_section = section_q[1];
        head_last = last_q[1];
        head_filled = filled_q[1];
      end
      2'd2: begin
        head_data = entry_data[2];
        head_section = section_q[2];
        head_last = last_q[2];
        head_filled = filled_q[2];
      end
      default: begin
        head_data = entry_data[0];
        head_section = section_q[0];
        head_last = last_q[0];
        head_filled = filled_q[0];
      end
    endcase
  end

  assign load_en = ~vox_tvalid | vox_tready;
  assign head_ready = released_q & head_filled;
  assign pop = head_ready & load_en;

  vfe_clock_gate u_slice_gate (
    .clk(clk),
    .enable(load_en),
    .scan_en(scan_en),
    .gclk(slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    vox_tdata <= head_data;
    vox_tuser <= head_section;
    vox_tlast <= head_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vox_tvalid <= 1'b0;
    end else if (load_en) begin
      vox_tvalid <= rst_q & head_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      tile_sent_q <= 1'b0;
    end else begin
      tile_sent_q <= vox_tvalid & vox_tready & vox_tlast;
    end
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // lanes of one entry are never written from two sources at once
  landing_order : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
    $onehot0({header_write, f_valid_q, slow_valid_q[3]}));
`endif
endmodule
