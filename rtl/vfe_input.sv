module vfe_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q,
  input  logic        scan_en,

  // point stream
  input  logic [63:0] pt_tdata,
  input  logic [0:0]  pt_tuser,
  input  logic        pt_tlast,
  input  logic        pt_tvalid,
  output logic        pt_tready,

  // control registers
  input  logic        ctrl_enable,
  input  logic [15:0] pitch_x_reg,
  input  logic [15:0] pitch_y_reg,
  input  logic [15:0] pitch_z_reg,
  input  logic [4:0]  shift1_reg,
  input  logic [4:0]  shift2_reg,

  // beat and tile configuration
  output logic [63:0] beat,
  output logic        pt_start,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [15:0] origin_z,
  output logic [15:0] pitch_x,
  output logic [15:0] pitch_y,
  output logic [15:0] pitch_z,
  output logic [4:0]  shift1,
  output logic [4:0]  shift2,
  output logic [15:0] tile_number,

  // tile sequence
  input  logic        clear_done,
  input  logic        drain_done,
  output logic        tile_open,
  output logic        tile_end,
  output logic        tile_empty,
  output logic        discard,

  // weight window arbitration
  input  logic        win_req,
  output logic        win_grant,
  output logic        win_deny,

  // status
  output logic        status_ready,
  output logic        status_idle,
  output logic        status_tile,
  output logic        status_drain
);
  import vfe_pkg::*;

  typedef enum logic [1:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_TILE,
    STATE_DRAIN
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [6:0]  slot_phase_q;
  logic        ready_next;
  logic        valid_q;
  logic [63:0] data_q;
  logic        header_q;
  logic        last_q;
  logic        beat_clk;
  logic        header_seen;
  logic        config_clk;
  logic        shift_clk;
  logic        shift_enable;
  logic        status_clear;

  // input register
  vfe_clock_gate u_beat_gate (
    .clk(clk),
    .enable(pt_tready),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_q <= pt_tdata;
    header_q <= pt_tuser[0];
    last_q <= pt_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pt_tvalid & pt_tready;
    end
  end

  assign beat = data_q;

  // beat decode
  assign header_seen = valid_q & header_q & (state_q == STATE_IDLE);
  assign discard = valid_q & ~header_q & (state_q == STATE_IDLE);
  assign pt_start = valid_q & (state_q == STATE_TILE);
  assign tile_open = header_seen;
  assign tile_empty = header_seen & last_q;
  assign tile_end = (header_seen | pt_start) & last_q;

  // tile state
  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_CLEAR: begin
        if (clear_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (header_seen) begin
          state_next = last_q ? STATE_DRAIN : STATE_TILE;
        end
      end
      STATE_TILE: begin
        if (pt_start & last_q) begin
          state_next = STATE_DRAIN;
        end
      end
      default: begin
        if (drain_done) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state_q <= STATE_CLEAR;
    end else begin
      state_q <= state_next;
    end
  end

  // point slot
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      slot_phase_q <= 7'd0;
    end else if (header_seen) begin
      slot_phase_q <= 7'd0;
    end else if (state_q == STATE_TILE) begin
      slot_phase_q <= (slot_phase_q == 7'(SLOT_CYCLES - 1)) ? 7'd0 : slot_phase_q + 7'd1;
    end
  end

  // ready: every other cycle when idle, first cycle of each slot in a tile
  always_comb begin
    ready_next = 1'b0;
    if (header_seen) begin
      ready_next = ~last_q;
    end else if (state_q == STATE_IDLE) begin
      ready_next = ctrl_enable & ~win_req & ~win_grant & ~pt_tready;
    end else if (state_q == STATE_TILE) begin
      ready_next = (slot_phase_q == 7'(SLOT_CYCLES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_tready <= 1'b0;
    end else begin
      pt_tready <= rst_q & ready_next;
    end
  end

  // weight window: the answer holds until the request drops
  always_ff @(posedge clk) begin
    if (!rst_q || !win_req) begin
      win_grant <= 1'b0;
      win_deny <= 1'b0;
    end else if (!win_grant && !win_deny) begin
      win_grant <= (state_q == STATE_IDLE) & ~pt_tready & ~valid_q;
      win_deny <= (state_q != STATE_IDLE);
    end
  end

  // configuration copied at each header
  vfe_clock_gate u_config_gate (
    .clk(clk),
    .enable(header_seen),
    .scan_en(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    origin_x <= data_q[15:0];
    origin_y <= data_q[31:16];
    origin_z <= data_q[47:32];
    tile_number <= data_q[63:48];
    pitch_x <= pitch_x_reg;
    pitch_y <= pitch_y_reg;
    pitch_z <= pitch_z_reg;
  end

  assign shift_enable = header_seen | ~rst_q;

  vfe_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_enable),
    .scan_en(scan_en),
    .gclk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (!rst_q) begin
      shift1 <= 5'd0;
      shift2 <= 5'd0;
    end else begin
      shift1 <= shift1_reg;
      shift2 <= shift2_reg;
    end
  end

  // status clears at the first edge of a core reset
  assign status_clear = ~rst_n | ~rst_q;

  always_ff @(posedge clk) begin
    if (status_clear) begin
      status_ready <= 1'b0;
      status_idle <= 1'b0;
      status_tile <= 1'b0;
      status_drain <= 1'b0;
    end else begin
      status_ready <= (state_next != STATE_CLEAR);
      status_idle <= (state_next == STATE_IDLE);
      status_tile <= (state_next == STATE_TILE);
      status_drain <= (state_next == STATE_DRAIN);
    end
  end
endmodule
