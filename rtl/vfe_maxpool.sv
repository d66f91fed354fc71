module vfe_maxpool (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [6:0]        phase_head,
  input  logic [6:0]        phase_tail,

  // voxel of the point, cycle 20 on
  input  logic              vox_valid,
  input  logic              vox_new,
  input  logic [7:0]        vox_index,

  // requantizer outputs
  input  logic [2:0][6:0]   feature,

  // drain reads
  input  logic [3:0]        drain_f_ce,
  input  logic [7:0]        drain_f_addr,
  output logic [3:0][127:0] drain_f_rdata
);
  localparam logic [6:0] WRITE_CYCLE = 7'(vfe_pkg::LAST_WRITE_CYCLE);

  logic [6:0] head_cycle;
  logic [6:0] tail_cycle;

  logic       capture_q;
  logic       read_q;
  logic       load_q;
  logic       write_q;
  logic [2:0] rotate_q;

  logic       voxel_valid_q;
  logic       voxel_new_q;
  logic [7:0] voxel_index_q;
  logic       voxel_clk;

  logic [2:0][6:0]  feature_q;
  logic [63:0][6:0] old_bytes;
  logic [63:0][6:0] pooled;
  logic [31:0][6:0] pass0_q;
  logic [7:0][6:0]  unit0_q;
  logic [11:0][6:0] unit1_q;
  logic [11:0][6:0] unit2_q;
  logic [3:0]       segment_enable;
  logic [3:0]       segment_clk;

  logic             pool_access;
  logic [3:0]       f_ce;
  logic [7:0]       f_addr;
  logic [3:0][127:0] f_wdata;
  logic [3:0][127:0] f_rdata;

  function automatic logic due(input logic [6:0] head, input logic [6:0] tail, input logic [6:0] first, input logic [6:0] last);
    return (head >= first && head <= last) || (tail >= first && tail <= last);
  endfunction

  function automatic logic [6:0] max_byte(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  // schedule decode, one cycle ahead
  assign head_cycle = phase_head + 7'd1;
  assign tail_cycle = phase_tail + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      read_q <= 1'b0;
      load_q <= 1'b0;
      write_q <= 1'b0;
      rotate_q <= '0;
    end else begin
      capture_q <= due(head_cycle, tail_cycle, 7'd39, 7'd39);
      read_q <= due(head_cycle, tail_cycle, 7'd40, 7'd40) && vox_valid && !vox_new;
      load_q <= due(head_cycle, tail_cycle, 7'd41, 7'd41) && voxel_valid_q;
      rotate_q[0] <= due(head_cycle, tail_cycle, 7'd61, 7'd92) && voxel_valid_q;
      rotate_q[1] <= due(head_cycle, tail_cycle, 7'd93, 7'd100) && voxel_valid_q;
      rotate_q[2] <= due(head_cycle, tail_cycle, 7'd93, 7'd104) && voxel_valid_q;
      write_q <= due(head_cycle, tail_cycle, WRITE_CYCLE, WRITE_CYCLE) && voxel_valid_q;
    end
  end

  // voxel of the point in flight
  // the hash holds its answer only until the next point's cycle 20 and the
  // last write is at 106, so the answer is copied here at cycle 39
  vfe_clock_gate u_voxel_gate (
    .clk(clk),
    .enable(capture_q | !rst_n),
    .scan_en(scan_en),
    .gclk(voxel_clk)
  );

  always_ff @(posedge voxel_clk) begin
    if (!rst_n) begin
      voxel_valid_q <= 1'b0;
      voxel_new_q <= 1'b0;
      voxel_index_q <= '0;
    end else begin
      voxel_valid_q <= vox_valid;
      voxel_new_q <= vox_new;
      voxel_index_q <= vox_index;
    end
  end

  // features in transit from the requantizers
  always_ff @(posedge clk) begin
    feature_q <= feature;
  end

  // old features, taken as zero for a new voxel
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      old_bytes[i] = voxel_new_q ? 7'd0 : f_rdata[i / 16][8*(i % 16) +: 7];
    end
  end

  // byte-wise maximum in four rotating segments
  // each segment takes one new byte a cycle at its top while its oldest byte
  // leaves at the bottom, so after one turn every byte is back in place
  assign segment_enable = {load_q | rotate_q[2], load_q | rotate_q[2], load_q | rotate_q[1], load_q | rotate_q[0]};

  for (genvar s = 0; s < 4; s++) begin : g_segment_gate
    vfe_clock_gate u_gate (
      .clk(clk),
      .enable(segment_enable[s]),
      .scan_en(scan_en),
      .gclk(segment_clk[s])
    );
  end

  always_ff @(posedge segment_clk[0]) begin
    for (int i = 0; i < 31; i++) begin
      pass0_q[i] <= load_q ? old_bytes[i] : pass0_q[i+1];
    end
    pass0_q[31] <= load_q ? old_bytes[31] : max_byte(pass0_q[0], feature_q[1]);
  end

  always_ff @(posedge segment_clk[1]) begin
    for (int i = 0; i < 7; i++) begin
      unit0_q[i] <= load_q ? old_bytes[32+i] : unit0_q[i+1];
    end
    unit0_q[7] <= load_q ? old_bytes[39] : max_byte(unit0_q[0], feature_q[0]);
  end

  always_ff @(posedge segment_clk[2]) begin
    for (int i = 0; i < 11; i++) begin
      unit1_q[i] <= load_q ? old_bytes[40+i] : unit1_q[i+1];
    end
    unit1_q[11] <= load_q ? old_bytes[51] : max_byte(unit1_q[0], feature_q[1]);
  end

  always_ff @(posedge segment_clk[3]) begin
    for (int i = 0; i < 11; i++) begin
      unit2_q[i] <= load_q ? old_bytes[52+i] : unit2_q[i+1];
    end
    unit2_q[11] <= load_q ? old_bytes[63] : max_byte(unit2_q[0], feature_q[2]);
  end

  assign pooled = {unit2_q, unit1_q, unit0_q, pass0_q};

  // feature memories
  assign pool_access = read_q | write_q;
  assign f_addr = pool_access ? voxel_index_q : drain_f_addr;

  for (genvar m = 0; m < 4; m++) begin : g_feature_port
    assign f_ce[m] = pool_access | drain_f_ce[m];
    for (genvar i = 0; i < 16; i++) begin : g_byte
      assign f_wdata[m][8*i +: 8] = {1'b0, pooled[16*m + i]};
    end
  end

  vfe_sram_feature u_f0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(f_ce[0]),
    .we(write_q),
    .addr(f_addr),
    .wdata(f_wdata[0]),
    .rdata(f_rdata[0])
  );

  vfe_sram_feature u_f1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(f_ce[1]),
    .we(write_q),
    .addr(f_addr),
    .wdata(f_wdata[1]),
    .rdata(f_rdata[1])
  );

  vfe_sram_feature u_f2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(f_ce[2]),
    .we(write_q),
    .addr(f_addr),
    .wdata(f_wdata[2]),
    .rdata(f_rdata[2])
  );

  vfe_sram_feature u_f3 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(f_ce[3]),
    .we(write_q),
    .addr(f_addr),
    .wdata(f_wdata[3]),
    .rdata(f_rdata[3])
  );

  assign drain_f_rdata = f_rdata;

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // the drain reads only after the tile's last write
  for (genvar m = 0; m < 4; m++) begin : g_claim
    property feature_single_claim;
      @(posedge clk) disable iff (!rst_n || !reset_seen) !(pool_access && drain_f_ce[m]);
    endproperty
    assert property (feature_single_claim);
  end

  property segments_idle_at_load;
    @(posedge clk) disable iff (!rst_n || !reset_seen) load_q |-> rotate_q == 3'd0;
  endproperty
  assert property (segments_idle_at_load);
`endif
endmodule
