module vfe_lane_array #(
  parameter int LANES = vfe_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [6:0]             phase_head,
  input  logic [6:0]             phase_tail,
  input  logic [6:0][7:0]        feat,
  input  logic [6:0]             activation,
  input  logic [LANES*8-1:0]     weight_row,
  output logic [LANES-1:0][31:0] acc
);
  // only 32 lanes give whole passes at 80 cycles a point, so any other count
  // names a module that does not exist and elaboration stops
  if (LANES != 32) begin : g_unsupported_lanes
    vfe_lane_count_unsupported u_reject ();
  end

  typedef struct packed {
    logic enable;
    logic first;
  } lane_ctrl_t;

  localparam logic [6:0] LAYER1_FIRST = 7'd5;
  localparam logic [6:0] LAYER1_LAST = 7'd11;
  localparam logic [6:0] PASS0_FIRST = 7'd20;
  localparam logic [6:0] PASS1_FIRST = 7'd52;
  localparam logic [6:0] PASS1_LAST = 7'd83;

  logic [6:0] head_cycle;
  logic [6:0] tail_cycle;
  logic       feat_head;
  logic       act_head;
  logic       act_tail;
  logic       first_head;

  logic       bcast_load_q;
  logic       bcast_from_feat_q;
  logic [2:0] feat_index_q;
  logic       bcast_first_q;

  logic [7:0][7:0] feat_table;
  logic [7:0] bcast_act_q;
  logic       bcast_clk;
  lane_ctrl_t mac_ctrl_q;
  lane_ctrl_t operand_ctrl_q;
  lane_ctrl_t lane_ctrl_q;

  // broadcast schedule, one cycle ahead
  assign head_cycle = phase_head + 7'd1;
  assign tail_cycle = phase_tail + 7'd1;
  assign feat_head = head_cycle >= LAYER1_FIRST && head_cycle <= LAYER1_LAST;
  assign act_head = head_cycle >= PASS0_FIRST && head_cycle <= PASS1_LAST;
  assign act_tail = tail_cycle >= PASS0_FIRST && tail_cycle <= PASS1_LAST;
  assign first_head = head_cycle == LAYER1_FIRST || head_cycle == PASS0_FIRST || head_cycle == PASS1_FIRST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_load_q <= 1'b0;
      bcast_from_feat_q <= 1'b0;
      feat_index_q <= '0;
      bcast_first_q <= 1'b0;
    end else begin
      bcast_load_q <= feat_head | act_head | act_tail;
      bcast_from_feat_q <= feat_head;
      feat_index_q <= 3'(head_cycle - LAYER1_FIRST);
      bcast_first_q <= first_head;
    end
  end

  // broadcast activation
  vfe_clock_gate u_bcast_gate (
    .clk(clk),
    .enable(bcast_load_q),
    .scan_en(scan_en),
    .gclk(bcast_clk)
  );

  assign feat_table = {8'd0, feat};

  always_ff @(posedge bcast_clk) begin
    bcast_act_q <= bcast_from_feat_q ? feat_table[feat_index_q] : {1'b0, activation};
  end

  // lane control follows the operand and product stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_ctrl_q <= '0;
      operand_ctrl_q <= '0;
      lane_ctrl_q <= '0;
    end else begin
      mac_ctrl_q <= '{enable: bcast_load_q, first: bcast_first_q};
      operand_ctrl_q <= mac_ctrl_q;
      lane_ctrl_q <= operand_ctrl_q;
    end
  end

  vfe_lane u_lane [LANES-1:0] (
    .clk(clk),
    .scan_en(scan_en),
    .bcast_act(bcast_act_q),
    .weight(weight_row),
    .acc_enable(lane_ctrl_q.enable),
    .acc_first(lane_ctrl_q.first),
    .acc(acc)
  );
endmodule
