module vfe_csr (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        scan_en,

  // control registers
  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  // configuration
  output logic        ctrl_enable,
  output logic [15:0] pitch_x,
  output logic [15:0] pitch_y,
  output logic [15:0] pitch_z,
  output logic [4:0]  shift1,
  output logic [4:0]  shift2,

  // core status and counters
  input  logic        status_ready,
  input  logic        status_idle,
  input  logic        status_tile,
  input  logic        status_drain,
  input  logic [31:0] count_points,
  input  logic [31:0] count_range,
  input  logic [31:0] count_probe,
  input  logic [31:0] count_voxel,
  input  logic [31:0] count_tiles,
  input  logic [31:0] count_discards,

  // weight window
  output logic        win_req,
  output logic        win_we,
  output logic        win_mem,
  output logic [5:0]  win_row,
  output logic [2:0]  win_word,
  output logic [31:0] win_wdata,
  output logic [3:0]  win_wstrb,
  input  logic        win_ack,
  input  logic        win_err,
  input  logic [31:0] win_rdata
);
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_PITCH_X = 10'h002;
  localparam logic [9:0] ADDR_PITCH_Y = 10'h003;
  localparam logic [9:0] ADDR_PITCH_Z = 10'h004;
  localparam logic [9:0] ADDR_SHIFT = 10'h005;
  localparam logic [9:0] ADDR_POINTS = 10'h008;
  localparam logic [9:0] ADDR_RANGE_DROPS = 10'h009;
  localparam logic [9:0] ADDR_PROBE_DROPS = 10'h00a;
  localparam logic [9:0] ADDR_VOXEL_DROPS = 10'h00b;
  localparam logic [9:0] ADDR_TILES = 10'h00c;
  localparam logic [9:0] ADDR_DISCARDS = 10'h00d;
  localparam logic [9:0] ADDR_WIN_ADDR = 10'h010;
  localparam logic [9:0] ADDR_WIN_DATA = 10'h011;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_WAIT,
    WINDOW_ABORT
  } window_t;

  logic        lite_rst_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  aw_word_q;
  logic [9:0]  ar_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;

  window_t     window_q;
  logic        window_write_q;
  logic        write_ready;
  logic        read_ready;
  logic        write_window;
  logic        read_window;
  logic        write_now;
  logic        read_now;
  logic        window_start;
  logic        window_reply;
  logic        window_abort_done;
  logic        write_done;
  logic        read_done;
  logic        write_error;
  logic        read_error;
  logic [31:0] read_value;
  logic [31:0] register_value;
  logic        window_okay;

  logic [9:0]  win_addr_q;
  logic        win_addr_enable;
  logic        win_addr_clk;
  logic        write_regs;
  logic        slice_enable;
  logic        rdata_clk;
  logic        bresp_error_q;
  logic        rresp_error_q;

  always_ff @(posedge lite_clk) begin
    lite_rst_q <= lite_rst_n;
  end

  // address and data capture; ready is high every other cycle while the
  // channel holds nothing, so no input reaches a ready flop
  vfe_clock_gate u_aw_gate (
    .clk(lite_clk),
    .enable(csr_awready),
    .scan_en(scan_en),
    .gclk(aw_clk)
  );

  vfe_clock_gate u_w_gate (
    .clk(lite_clk),
    .enable(csr_wready),
    .scan_en(scan_en),
    .gclk(w_clk)
  );

  vfe_clock_gate u_ar_gate (
    .clk(lite_clk),
    .enable(csr_arready),
    .scan_en(scan_en),
    .gclk(ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word_q <= csr_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data_q <= csr_wdata;
    w_strb_q <= csr_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_word_q <= csr_araddr[11:2];
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      csr_awready <= 1'b0;
      csr_wready <= 1'b0;
      csr_arready <= 1'b0;
    end else begin
      csr_awready <= lite_rst_q & ~csr_awready & ~aw_held_q;
      csr_wready <= lite_rst_q & ~csr_wready & ~w_held_q;
      csr_arready <= lite_rst_q & ~csr_arready & ~ar_held_q;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      aw_held_q <= (aw_held_q & ~write_done) | (csr_awvalid & csr_awready);
      w_held_q <= (w_held_q & ~write_done) | (csr_wvalid & csr_wready);
      ar_held_q <= (ar_held_q & ~read_done) | (csr_arvalid & csr_arready);
    end
  end

  // one access at a time; a write goes ahead of a read that is ready with it
  assign write_ready = aw_held_q & w_held_q & ~csr_bvalid;
  assign read_ready = ar_held_q & ~csr_rvalid & ~write_ready;
  assign write_window = (aw_word_q == ADDR_WIN_DATA);
  assign read_window = (ar_word_q == ADDR_WIN_DATA);
  assign write_now = (window_q == WINDOW_IDLE) & write_ready & (~write_window | ~status_ready);
  assign read_now = (window_q == WINDOW_IDLE) & read_ready & (~read_window | ~status_ready);

  // a window access waits for the previous acknowledge to fall
  assign window_start = (window_q == WINDOW_IDLE) & ~win_ack & status_ready & ((write_ready & write_window) | (read_ready & read_window));
  assign window_reply = (window_q == WINDOW_WAIT) & win_ack;
  assign window_abort_done = (window_q == WINDOW_ABORT) & ~win_ack;
  assign window_okay = window_reply & ~win_err;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_q) begin
      window_q <= WINDOW_IDLE;
      win_req <= 1'b0;
      win_we <= 1'b0;
      window_write_q <= 1'b0;
    end else begin
      case (window_q)
        WINDOW_IDLE: begin
          if (window_start) begin
            window_q <= WINDOW_WAIT;
            win_req <= 1'b1;
            win_we <= write_ready;
            window_write_q <= write_ready;
          end
        end
        WINDOW_WAIT: begin
          if (win_ack) begin
            window_q <= WINDOW_IDLE;
            win_req <= 1'b0;
          end else if (!status_ready) begin
            window_q <= WINDOW_ABORT;
            win_req <= 1'b0;
          end
        end
        default: begin
          if (!win_ack) begin
            window_q <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  assign win_mem = win_addr_q[9];
  assign win_row = win_addr_q[8:3];
  assign win_word = win_addr_q[2:0];
  assign win_wdata = w_data_q;
  assign win_wstrb = w_strb_q;

  // completion
  assign write_done = write_now | ((window_reply | window_abort_done) & window_write_q);
  assign read_done = read_now | ((window_reply | window_abort_done) & ~window_write_q);

  // a refused or cut window access answers SLVERR with zero data
  assign write_error = write_window & ~window_okay;
  assign read_error = read_window & ~window_okay;

  always_comb begin
    read_value = register_value;
    if (read_window) begin
      read_value = window_okay ? win_rdata : 32'd0;
    end
  end

  always_comb begin
    case (ar_word_q)
      ADDR_CTRL: register_value = {31'd0, ctrl_enable};
      ADDR_STATUS: register_value = {28'd0, status_drain, status_tile, status_idle, status_ready};
      ADDR_PITCH_X: register_value = {16'd0, pitch_x};
      ADDR_PITCH_Y: register_value = {16'd0, pitch_y};
      ADDR_PITCH_Z: register_value = {16'd0, pitch_z};
      ADDR_SHIFT: register_value = {19'd0, shift2, 3'd0, shift1};
      ADDR_POINTS: register_value = count_points;
      ADDR_RANGE_DROPS: register_value = count_range;
      ADDR_PROBE_DROPS: register_value = count_probe;
      ADDR_VOXEL_DROPS: register_value = count_voxel;
      ADDR_TILES: register_value = count_tiles;
      ADDR_DISCARDS: register_value = count_discards;
      ADDR_WIN_ADDR: register_value = {22'd0, win_addr_q};
      default: register_value = 32'd0;
    endcase
  end

  // configuration registers, one gate a byte
  assign write_regs = write_now & ~write_window;

  vfe_csr_byte #(.WIDTH(1)) u_ctrl (
    .lite_clk(lite_clk),
    .lite_rst_q(lite_rst_q),
    .scan_en(scan_en),
    .load(write_regs & (aw_word_q == ADDR_CTRL) & w_strb_q[0]),
    .wdata(w_data_q[0]),
    .value(ctrl_enable)
  );

  for (genvar b = 0; b < 2; b++) begin : g_pitch
    vfe_csr_byte #(.WIDTH(8)) u_pitch_x (
      .lite_clk(lite_clk),
      .lite_rst_q(lite_rst_q),
      .scan_en(scan_en),
      .load(write_regs & (aw_word_q == ADDR_PITCH_X) & w_strb_q[b]),
      .wdata(w_data_q[8*b +: 8]),
      .value(pitch_x[8*b +: 8])
    );

    vfe_csr_byte #(.WIDTH(8)) u_pitch_y (
      .lite_clk(lite_clk),
      .lite_rst_q(lite_rst_q),
      .scan_en(scan_en),
      .load(write_regs & (aw_word_q == ADDR_PITCH_Y) & w_strb_q[b]),
      .wdata(w_data_q[8*b +: 8]),
      .value(pitch_y[8*b +: 8])
    );

    vfe_csr_byte #(.WIDTH(8)) u_pitch_z (
      .lite_clk(lite_clk),
      .lite_rst_q(lite_rst_q),
      .scan_en(scan_en),
      .load(write_regs & (aw_word_q == ADDR_PITCH_Z) & w_strb_q[b]),
      .wdata(w_data_q[8*b +: 8]),
      .value(pitch_z[8*b +: 8])
    );
  end

  vfe_csr_byte #(.WIDTH(5)) u_shift1 (
    .lite_clk(lite_clk),
    .lite_rst_q(lite_rst_q),
    .scan_en(scan_en),
    .load(write_regs & (aw_word_q == ADDR_SHIFT) & w_strb_q[0]),
    .wdata(w_data_q[4:0]),
    .value(shift1)
  );

  vfe_csr_byte #(.WIDTH(5)) u_shift2 (
    .lite_clk(lite_clk),
    .lite_rst_q(lite_rst_q),
    .scan_en(scan_en),
    .load(write_regs & (aw_word_q == ADDR_SHIFT) & w_strb_q[1]),
    .wdata(w_data_q[12:8]),
    .value(shift2)
  );

  // window address, stepped after every accepted window access
  assign win_addr_enable = (write_regs & (aw_word_q == ADDR_WIN_ADDR) & (|w_strb_q[1:0])) | window_okay | ~lite_rst_q;

  vfe_clock_gate u_win_addr_gate (
    .clk(lite_clk),
    .enable(win_addr_enable),
    .scan_en(scan_en),
    .gclk(win_addr_clk)
  );

  always_ff @(posedge win_addr_clk) begin
    if (!lite_rst_q) begin
      win_addr_q <= 10'd0;
    end else if (window_okay) begin
      win_addr_q <= {win_addr_q[9], win_addr_q[8:0] + 9'd1};
    end else begin
      win_addr_q[7:0] <= w_strb_q[0] ? w_data_q[7:0] : win_addr_q[7:0];
      win_addr_q[9:8] <= w_strb_q[1] ? w_data_q[9:8] : win_addr_q[9:8];
    end
  end

  // response slices load when empty or taken
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      csr_bvalid <= 1'b0;
      bresp_error_q <= 1'b0;
    end else if (!csr_bvalid || csr_bready) begin
      csr_bvalid <= lite_rst_q & write_done;
      bresp_error_q <= write_error;
    end
  end

  assign csr_bresp = {bresp_error_q, 1'b0};

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      csr_rvalid <= 1'b0;
    end else if (!csr_rvalid || csr_rready) begin
      csr_rvalid <= lite_rst_q & read_done;
    end
  end

  assign slice_enable = ~csr_rvalid | csr_rready | ~lite_rst_q;

  vfe_clock_gate u_rdata_gate (
    .clk(lite_clk),
    .enable(slice_enable),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!lite_rst_q || !read_done) begin
      csr_rdata <= 32'd0;
      rresp_error_q <= 1'b0;
    end else begin
      csr_rdata <= read_value;
      rresp_error_q <= read_error;
    end
  end

  assign csr_rresp = {rresp_error_q, 1'b0};

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge lite_clk) begin
    if (lite_rst_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // a response is never produced while the previous one waits
  response_order : assert property (@(posedge lite_clk) disable iff (!lite_rst_q || !reset_seen)
    !(write_done && csr_bvalid) && !(read_done && csr_rvalid));
`endif
endmodule
