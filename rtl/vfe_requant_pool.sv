module vfe_requant_pool #(
  parameter int LANES = vfe_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [6:0]             phase_head,
  input  logic [6:0]             phase_tail,
  input  logic [4:0]             shift1,
  input  logic [4:0]             shift2,
  input  logic [LANES-1:0][31:0] acc,
  input  logic [2:0][191:0]      param_row,
  output logic [6:0]             activation,
  output logic [2:0][6:0]        feature
);
  // pass-1 readers of bank B, one per unit
  localparam int UNIT1_TAP = 8;
  localparam int UNIT2_TAP = 20;

  logic [6:0] head_cycle;
  logic [6:0] tail_cycle;

  logic bank_a_load_q;
  logic bank_a_shift_q;
  logic bank_b_load_q;
  logic bank_b_shift_q;
  logic buffer_shift_q;
  logic from_buffer_q;
  logic [1:0] go_q;
  logic [2:0] param_load_q;
  logic unit0_from_b_q;
  logic pass1_split_q;

  logic [31:0][31:0] bank_a_q;
  logic [31:0][31:0] bank_b_q;
  logic [31:0][6:0]  buffer_q;
  logic bank_a_clk;
  logic bank_b_clk;
  logic buffer_clk;

  logic [2:0]       unit_go;
  logic [2:0][31:0] unit_acc;
  logic [2:0][4:0]  unit_shift;

  // true when the point in either half of the pipeline is due at a cycle
  // in first..last (every fourth cycle from first when stepped)
  function automatic logic due(input logic [6:0] head, input logic [6:0] tail, input logic [6:0] first, input logic [6:0] last, input logic stepped);
    logic head_due;
    logic tail_due;
    head_due = head >= first && head <= last && (!stepped || head[1:0] == first[1:0]);
    tail_due = tail >= first && tail <= last && (!stepped || tail[1:0] == first[1:0]);
    return head_due || tail_due;
  endfunction

  // schedule decode, one cycle ahead
  assign head_cycle = phase_head + 7'd1;
  assign tail_cycle = phase_tail + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_a_load_q <= 1'b0;
      bank_a_shift_q <= 1'b0;
      bank_b_load_q <= 1'b0;
      bank_b_shift_q <= 1'b0;
      buffer_shift_q <= 1'b0;
      from_buffer_q <= 1'b0;
      go_q <= '0;
      param_load_q <= '0;
      unit0_from_b_q <= 1'b0;
      pass1_split_q <= 1'b0;
    end else begin
      // layer 1 into bank A, both passes of layer 2 into bank B
      bank_a_load_q <= due(head_cycle, tail_cycle, 7'd15, 7'd15, 1'b0);
      bank_a_shift_q <= due(head_cycle, tail_cycle, 7'd16, 7'd46, 1'b0);
      bank_b_load_q <= due(head_cycle, tail_cycle, 7'd55, 7'd55, 1'b0) | due(head_cycle, tail_cycle, 7'd87, 7'd87, 1'b0);
      bank_b_shift_q <= due(head_cycle, tail_cycle, 7'd56, 7'd86, 1'b0) | due(head_cycle, tail_cycle, 7'd88, 7'd98, 1'b0);

      // layer-1 activations are kept for the pass-1 replay
      buffer_shift_q <= due(head_cycle, tail_cycle, 7'd20, 7'd82, 1'b0);
      from_buffer_q <= due(head_cycle, tail_cycle, 7'd52, 7'd83, 1'b0);

      // unit 0: layer 1, then channels 32..39
      go_q[0] <= due(head_cycle, tail_cycle, 7'd16, 7'd47, 1'b0) | due(head_cycle, tail_cycle, 7'd88, 7'd95, 1'b0);
      unit0_from_b_q <= due(head_cycle, tail_cycle, 7'd88, 7'd95, 1'b0);
      param_load_q[0] <= due(head_cycle, tail_cycle, 7'd15, 7'd43, 1'b1) | due(head_cycle, tail_cycle, 7'd48, 7'd48, 1'b0) | due(head_cycle, tail_cycle, 7'd91, 7'd91, 1'b0);

      // unit 1: channels 0..31, then 40..51
      go_q[1] <= due(head_cycle, tail_cycle, 7'd56, 7'd99, 1'b0);
      param_load_q[1] <= due(head_cycle, tail_cycle, 7'd55, 7'd95, 1'b1);

      // unit 2: channels 52..63, beside unit 1
      pass1_split_q <= due(head_cycle, tail_cycle, 7'd88, 7'd99, 1'b0);
      param_load_q[2] <= due(head_cycle, tail_cycle, 7'd48, 7'd48, 1'b0) | due(head_cycle, tail_cycle, 7'd91, 7'd91, 1'b0) | due(head_cycle, tail_cycle, 7'd95, 7'd95, 1'b0);
    end
  end

  // shadow bank A
  vfe_clock_gate u_bank_a_gate (
    .clk(clk),
    .enable(bank_a_load_q | bank_a_shift_q),
    .scan_en(scan_en),
    .gclk(bank_a_clk)
  );

  always_ff @(posedge bank_a_clk) begin
    for (int i = 0; i < 31; i++) begin
      bank_a_q[i] <= bank_a_load_q ? acc[i] : bank_a_q[i+1];
    end
    bank_a_q[31] <= acc[31];
  end

  // shadow bank B
  vfe_clock_gate u_bank_b_gate (
    .clk(clk),
    .enable(bank_b_load_q | bank_b_shift_q),
    .scan_en(scan_en),
    .gclk(bank_b_clk)
  );

  always_ff @(posedge bank_b_clk) begin
    for (int i = 0; i < 31; i++) begin
      bank_b_q[i] <= bank_b_load_q ? acc[i] : bank_b_q[i+1];
    end
    bank_b_q[31] <= acc[31];
  end

  // activation buffer, a 32-cycle delay line
  vfe_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(buffer_shift_q),
    .scan_en(scan_en),
    .gclk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < 31; i++) begin
      buffer_q[i] <= buffer_q[i+1];
    end
    buffer_q[31] <= feature[0];
  end

  assign activation = from_buffer_q ? buffer_q[0] : feature[0];

  // requantizer units
  assign unit_go = {pass1_split_q, go_q};
  assign unit_acc[0] = unit0_from_b_q ? bank_b_q[0] : bank_a_q[0];
  assign unit_acc[1] = pass1_split_q ? bank_b_q[UNIT1_TAP] : bank_b_q[0];
  assign unit_acc[2] = bank_b_q[UNIT2_TAP];
  assign unit_shift[0] = unit0_from_b_q ? shift2 : shift1;
  assign unit_shift[1] = shift2;
  assign unit_shift[2] = shift2;

  for (genvar u = 0; u < 3; u++) begin : g_unit
    vfe_requant u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .go(unit_go[u]),
      .acc(unit_acc[u]),
      .shift(unit_shift[u]),
      .param_load(param_load_q[u]),
      .param_row(param_row[u]),
      .y(feature[u])
    );
  end
endmodule
