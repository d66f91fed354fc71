module vfe_mlp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // point from the quantizer and the hash
  input  logic              pt_start,
  input  logic              feat_valid,
  input  logic [6:0][7:0]   feat,
  input  logic [4:0]        shift1,
  input  logic [4:0]        shift2,
  input  logic              vox_valid,
  input  logic              vox_new,
  input  logic [7:0]        vox_index,

  // drain reads of the feature memories
  input  logic [3:0]        drain_f_ce,
  input  logic [7:0]        drain_f_addr,
  output logic [3:0][127:0] drain_f_rdata,

  // weight window
  input  logic              win_req,
  input  logic              win_we,
  input  logic              win_mem,
  input  logic [5:0]        win_row,
  input  logic [2:0]        win_word,
  input  logic [31:0]       win_wdata,
  input  logic [3:0]        win_wstrb,
  input  logic              win_grant,
  input  logic              win_deny,
  output logic              win_ack,
  output logic              win_err,
  output logic [31:0]       win_rdata
);
  import vfe_pkg::*;

  localparam logic [6:0] NO_PHASE = 7'd0;
  localparam logic [6:0] LAST_SLOT = 7'(SLOT_CYCLES - 1);
  localparam logic [6:0] FEATURE_CYCLE = 7'd5;

  logic [6:0] slot_q;
  logic       head_live_q;
  logic       tail_live_q;
  logic [6:0] phase_head_q;
  logic [6:0] phase_tail_q;

  logic [6:0] slot_next;
  logic       head_next;
  logic       tail_next;

  logic [LANES*8-1:0]    weight_row;
  logic [2:0][191:0]     param_row;
  logic [LANES-1:0][31:0] acc;
  logic [6:0]            activation;
  logic [2:0][6:0]       feature;

  // slot counter
  // the counter runs freely in steps of 80, so the tail of a point (phases
  // 80 and up) is tracked beside the head of the next one
  always_comb begin
    slot_next = (slot_q == LAST_SLOT) ? 7'd0 : slot_q + 7'd1;
    head_next = head_live_q;
    tail_next = tail_live_q;
    if (slot_q == LAST_SLOT) begin
      head_next = 1'b0;
      tail_next = head_live_q;
    end
    if (slot_q == FEATURE_CYCLE) begin
      head_next = head_live_q & feat_valid;
    end
    if (pt_start) begin
      slot_next = 7'd2;
      head_next = 1'b1;
      if (slot_q != 7'd1) begin
        tail_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
      head_live_q <= 1'b0;
      tail_live_q <= 1'b0;
      phase_head_q <= NO_PHASE;
      phase_tail_q <= NO_PHASE;
    end else begin
      slot_q <= slot_next;
      head_live_q <= head_next;
      tail_live_q <= tail_next;
      phase_head_q <= head_next ? slot_next : NO_PHASE;
      phase_tail_q <= (tail_next && slot_next < 7'd47) ? slot_next + 7'(SLOT_CYCLES) : NO_PHASE;
    end
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // a new tile may start off the 80-cycle grid only once the pipeline is empty
  property start_on_grid;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      pt_start && slot_q != 7'd1 |-> !head_live_q && (!tail_live_q || slot_q > 7'd26);
  endproperty
  assert property (start_on_grid);
`endif

  vfe_weight_port u_weights (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase_head(phase_head_q),
    .phase_tail(phase_tail_q),
    .win_req(win_req),
    .win_we(win_we),
    .win_mem(win_mem),
    .win_row(win_row),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_wstrb(win_wstrb),
    .win_grant(win_grant),
    .win_deny(win_deny),
    .win_ack(win_ack),
    .win_err(win_err),
    .win_rdata(win_rdata),
    .weight_row(weight_row),
    .param_row(param_row)
  );

  vfe_lane_array u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase_head(phase_head_q),
    .phase_tail(phase_tail_q),
    .feat(feat),
    .activation(activation),
    .weight_row(weight_row),
    .acc(acc)
  );

  vfe_requant_pool u_requant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase_head(phase_head_q),
    .phase_tail(phase_tail_q),
    .shift1(shift1),
    .shift2(shift2),
    .acc(acc),
    .param_row(param_row),
    .activation(activation),
    .feature(feature)
  );

  vfe_maxpool u_pool (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .phase_head(phase_head_q),
    .phase_tail(phase_tail_q),
    .vox_valid(vox_valid),
    .vox_new(vox_new),
    .vox_index(vox_index),
    .feature(feature),
    .drain_f_ce(drain_f_ce),
    .drain_f_addr(drain_f_addr),
    .drain_f_rdata(drain_f_rdata)
  );
endmodule
