module vfe_weight_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [6:0]        phase_head,
  input  logic [6:0]        phase_tail,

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
  output logic [31:0]       win_rdata,

  // to the lanes and the requantizers
  output logic [255:0]      weight_row,
  output logic [2:0][191:0] param_row
);
  typedef enum logic [2:0] {
    TO_NONE,
    TO_LANES,
    TO_UNIT0,
    TO_UNIT1,
    TO_UNIT2,
    TO_SPARE
  } wb_target_e;

  typedef struct packed {
    wb_target_e target;
    logic [4:0] row;
  } wb_read_t;

  typedef enum logic [2:0] {
    WIN_IDLE,
    WIN_READ,
    WIN_LATCH,
    WIN_MERGE,
    WIN_ACK,
    WIN_RELEASE
  } win_state_e;

  localparam logic [6:0] WA_FIRST = 7'd19;
  localparam logic [6:0] WA_LAST = 7'd82;
  localparam logic [6:0] SPARE_MOVE = 7'd87;

  // WB timetable, by the point cycle in which the read is presented
  function automatic wb_read_t wb_timetable(input logic [6:0] cycle);
    wb_read_t entry;
    entry = '{target: TO_NONE, row: 5'd0};
    if (cycle >= 7'd4 && cycle <= 7'd10) begin
      entry = '{target: TO_LANES, row: 5'(cycle - 7'd4)};
    end else if (cycle >= 7'd12 && cycle <= 7'd40 && cycle[1:0] == 2'd0) begin
      entry = '{target: TO_UNIT0, row: cycle[6:2] + 5'd5};
    end else if (cycle >= 7'd52 && cycle <= 7'd80 && cycle[1:0] == 2'd0) begin
      entry = '{target: TO_UNIT1, row: cycle[6:2] + 5'd3};
    end else begin
      case (cycle)
        7'd42: entry = '{target: TO_UNIT0, row: 5'd24};
        7'd43: entry = '{target: TO_UNIT2, row: 5'd29};
        7'd44: entry = '{target: TO_SPARE, row: 5'd27};
        7'd48: entry = '{target: TO_UNIT0, row: 5'd25};
        7'd49: entry = '{target: TO_UNIT2, row: 5'd30};
        7'd82: entry = '{target: TO_UNIT1, row: 5'd26};
        7'd91: entry = '{target: TO_UNIT1, row: 5'd28};
        7'd93: entry = '{target: TO_UNIT2, row: 5'd31};
        default: entry = '{target: TO_NONE, row: 5'd0};
      endcase
    end
    return entry;
  endfunction

  logic [6:0] head_cycle;
  logic [6:0] tail_cycle;
  wb_read_t   head_read;
  wb_read_t   tail_read;
  logic       wa_head;
  logic       wa_tail;

  wb_read_t   wb_read_q;
  wb_target_e wb_target_d_q;
  logic       wa_read_q;
  logic [5:0] wa_row_q;
  logic       spare_move_q;
  logic       row_load_q;
  logic       row_from_wb_q;

  win_state_e win_state_q;
  logic       win_req_q;
  logic       win_ack_q;
  logic       win_err_q;
  logic [31:0] win_rdata_q;

  logic         win_wa_ce;
  logic         win_wb_ce;
  logic         win_write;
  logic [255:0] merged_row;

  logic         wa_ce;
  logic [5:0]   wa_addr;
  logic [255:0] wa_rdata;
  logic         wb_ce;
  logic [5:0]   wb_addr;
  logic [255:0] wb_rdata;
  logic [191:0] wb_param;

  logic [255:0] weight_row_q;
  logic [191:0] next_unit0_q;
  logic [191:0] next_unit1_q;
  logic [191:0] next_unit2_q;
  logic [191:0] spare_q;

  logic row_clk;
  logic next_unit0_clk;
  logic next_unit1_clk;
  logic next_unit2_clk;
  logic spare_clk;
  logic rdata_clk;

  // schedule decode, one cycle ahead
  assign head_cycle = phase_head + 7'd1;
  assign tail_cycle = phase_tail + 7'd1;
  assign head_read = wb_timetable(head_cycle);
  assign tail_read = wb_timetable(tail_cycle);
  assign wa_head = head_cycle >= WA_FIRST && head_cycle <= WA_LAST;
  assign wa_tail = tail_cycle >= WA_FIRST && tail_cycle <= WA_LAST;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_read_q <= '{target: TO_NONE, row: 5'd0};
      wb_target_d_q <= TO_NONE;
      wa_read_q <= 1'b0;
      wa_row_q <= '0;
      spare_move_q <= 1'b0;
      row_load_q <= 1'b0;
      row_from_wb_q <= 1'b0;
    end else begin
      wb_read_q <= (head_read.target != TO_NONE) ? head_read : tail_read;
      wb_target_d_q <= wb_read_q.target;
      wa_read_q <= wa_head | wa_tail;
      wa_row_q <= 6'((wa_head ? head_cycle : tail_cycle) - WA_FIRST);
      spare_move_q <= tail_cycle == SPARE_MOVE;
      row_load_q <= wb_read_q.target == TO_LANES || wa_read_q || win_state_q == WIN_READ;
      row_from_wb_q <= wb_read_q.target == TO_LANES || (win_state_q == WIN_READ && win_mem);
    end
  end

  // window read-modify-write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_state_q <= WIN_IDLE;
      win_req_q <= 1'b0;
      win_ack_q <= 1'b0;
      win_err_q <= 1'b0;
    end else begin
      win_req_q <= win_req;
      case (win_state_q)
        WIN_IDLE: begin
          if (win_req_q && win_deny) begin
            win_ack_q <= 1'b1;
            win_err_q <= 1'b1;
            win_state_q <= WIN_ACK;
          end else if (win_req_q && win_grant) begin
            win_state_q <= WIN_READ;
          end
        end
        WIN_READ: begin
          win_state_q <= WIN_LATCH;
        end
        WIN_LATCH: begin
          win_state_q <= WIN_MERGE;
        end
        WIN_MERGE: begin
          win_ack_q <= 1'b1;
          win_err_q <= 1'b0;
          win_state_q <= WIN_ACK;
        end
        WIN_ACK: begin
          if (!win_req_q) begin
            win_ack_q <= 1'b0;
            win_state_q <= WIN_RELEASE;
          end
        end
        WIN_RELEASE: begin
          // wait for the arbiter to drop its answer, so that a stale grant
          // is never taken for the next request
          if (!win_grant && !win_deny) begin
            win_state_q <= WIN_IDLE;
          end
        end
        default: begin
          win_state_q <= WIN_IDLE;
        end
      endcase
    end
  end

  assign win_write = win_state_q == WIN_MERGE && win_we;
  assign win_wa_ce = (win_state_q == WIN_READ || win_write) && !win_mem;
  assign win_wb_ce = (win_state_q == WIN_READ || win_write) && win_mem;

  always_comb begin
    merged_row = weight_row_q;
    for (int b = 0; b < 32; b++) begin
      if (win_word == 3'(b / 4) && win_wstrb[b % 4]) begin
        merged_row[8*b +: 8] = win_wdata[8*(b % 4) +: 8];
      end
    end
  end

  vfe_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(win_state_q == WIN_MERGE),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    win_rdata_q <= weight_row_q[32*win_word +: 32];
  end

  assign win_ack = win_ack_q;
  assign win_err = win_err_q;
  assign win_rdata = win_rdata_q;

  // macro ports
  assign wa_ce = wa_read_q | win_wa_ce;
  assign wa_addr = wa_read_q ? wa_row_q : win_row;
  assign wb_ce = (wb_read_q.target != TO_NONE) | win_wb_ce;
  assign wb_addr = (wb_read_q.target != TO_NONE) ? {1'b0, wb_read_q.row} : win_row;

  vfe_sram_weight u_wa (
    .clk(clk),
    .scan_en(scan_en),
    .ce(wa_ce),
    .we(win_write),
    .addr(wa_addr),
    .wdata(merged_row),
    .rdata(wa_rdata)
  );

  vfe_sram_weight u_wb (
    .clk(clk),
    .scan_en(scan_en),
    .ce(wb_ce),
    .we(win_write),
    .addr(wb_addr),
    .wdata(merged_row),
    .rdata(wb_rdata)
  );

  // weight row
  vfe_clock_gate u_row_gate (
    .clk(clk),
    .enable(row_load_q),
    .scan_en(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    weight_row_q <= row_from_wb_q ? wb_rdata : wa_rdata;
  end

  assign weight_row = weight_row_q;

  // parameter prefetch, bias and scale of four channels a row
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wb_param[48*s +: 48] = wb_rdata[64*s +: 48];
    end
  end

  vfe_clock_gate u_next_unit0_gate (
    .clk(clk),
    .enable(wb_target_d_q == TO_UNIT0),
    .scan_en(scan_en),
    .gclk(next_unit0_clk)
  );

  vfe_clock_gate u_next_unit1_gate (
    .clk(clk),
    .enable(wb_target_d_q == TO_UNIT1 || spare_move_q),
    .scan_en(scan_en),
    .gclk(next_unit1_clk)
  );

  vfe_clock_gate u_next_unit2_gate (
    .clk(clk),
    .enable(wb_target_d_q == TO_UNIT2),
    .scan_en(scan_en),
    .gclk(next_unit2_clk)
  );

  vfe_clock_gate u_spare_gate (
    .clk(clk),
    .enable(wb_target_d_q == TO_SPARE),
    .scan_en(scan_en),
    .gclk(spare_clk)
  );

  always_ff @(posedge next_unit0_clk) begin
    next_unit0_q <= wb_param;
  end

  always_ff @(posedge next_unit1_clk) begin
    next_unit1_q <= spare_move_q ? spare_q : wb_param;
  end

  always_ff @(posedge next_unit2_clk) begin
    next_unit2_q <= wb_param;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= wb_param;
  end

  assign param_row[0] = next_unit0_q;
  assign param_row[1] = next_unit1_q;
  assign param_row[2] = next_unit2_q;

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // port claims
  property wa_single_claim;
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(wa_read_q && win_wa_ce);
  endproperty
  assert property (wa_single_claim);

  property wb_single_claim;
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(wb_read_q.target != TO_NONE && win_wb_ce);
  endproperty
  assert property (wb_single_claim);

  property wb_timetable_disjoint;
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(head_read.target != TO_NONE && tail_read.target != TO_NONE);
  endproperty
  assert property (wb_timetable_disjoint);

  property wa_timetable_disjoint;
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(wa_head && wa_tail);
  endproperty
  assert property (wa_timetable_disjoint);

  property next_unit1_single_source;
    @(posedge clk) disable iff (!rst_n || !reset_seen) !(spare_move_q && wb_target_d_q == TO_UNIT1);
  endproperty
  assert property (next_unit1_single_source);

  property window_only_when_empty;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      win_state_q == WIN_READ |-> phase_head == 7'd0 && phase_tail == 7'd0;
  endproperty
  assert property (window_only_when_empty);
`endif
endmodule
