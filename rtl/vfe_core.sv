module vfe_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // point stream
  input  logic [63:0]  pt_tdata,
  input  logic [0:0]   pt_tuser,
  input  logic         pt_tlast,
  input  logic         pt_tvalid,
  output logic         pt_tready,

  // voxel stream
  output logic [127:0] vox_tdata,
  output logic [1:0]   vox_tuser,
  output logic         vox_tlast,
  output logic         vox_tvalid,
  input  logic         vox_tready,

  // configuration
  input  logic         ctrl_enable,
  input  logic [15:0]  pitch_x_reg,
  input  logic [15:0]  pitch_y_reg,
  input  logic [15:0]  pitch_z_reg,
  input  logic [4:0]   shift1_reg,
  input  logic [4:0]   shift2_reg,

  // status and counters
  output logic         status_ready,
  output logic         status_idle,
  output logic         status_tile,
  output logic         status_drain,
  output logic [31:0]  count_points,
  output logic [31:0]  count_range,
  output logic [31:0]  count_probe,
  output logic [31:0]  count_voxel,
  output logic [31:0]  count_tiles,
  output logic [31:0]  count_discards,

  // weight window
  input  logic         win_req,
  input  logic         win_we,
  input  logic         win_mem,
  input  logic [5:0]   win_row,
  input  logic [2:0]   win_word,
  input  logic [31:0]  win_wdata,
  input  logic [3:0]   win_wstrb,
  output logic         win_ack,
  output logic         win_err,
  output logic [31:0]  win_rdata
);
  logic              rst_q;

  logic [63:0]       beat;
  logic              pt_start;
  logic [15:0]       origin_x;
  logic [15:0]       origin_y;
  logic [15:0]       origin_z;
  logic [15:0]       pitch_x;
  logic [15:0]       pitch_y;
  logic [15:0]       pitch_z;
  logic [4:0]        shift1;
  logic [4:0]        shift2;
  logic [15:0]       tile_number;
  logic              clear_done;
  logic              drain_done;
  logic              tile_open;
  logic              tile_end;
  logic              tile_empty;
  logic              discard;
  logic              win_grant;
  logic              win_deny;

  logic              point_valid;
  logic              in_range;
  logic              range_drop;
  logic [9:0]        voxel_x;
  logic [9:0]        voxel_y;
  logic [4:0]        voxel_z;
  logic              feat_valid;
  logic [6:0][7:0]   feat;

  logic              vox_valid;
  logic              vox_new;
  logic [7:0]        vox_index;
  logic              site_append;
  logic              site_update;
  logic              probe_drop;
  logic              voxel_drop;
  logic [8:0]        voxel_count;

  logic              drain_h_ce;
  logic              drain_h_we;
  logic [7:0]        drain_h_addr;
  logic [33:0]       h0_rdata;
  logic [33:0]       h1_rdata;
  logic              drain_al_ce;
  logic [7:0]        drain_al_addr;
  logic [31:0]       al_rdata;
  logic [3:0]        drain_f_ce;
  logic [7:0]        drain_f_addr;
  logic [3:0][127:0] drain_f_rdata;

  logic              counter_clear;
  logic [5:0]        counter_event;
  logic [5:0][31:0]  counters;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  vfe_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .pt_tdata(pt_tdata),
    .pt_tuser(pt_tuser),
    .pt_tlast(pt_tlast),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .ctrl_enable(ctrl_enable),
    .pitch_x_reg(pitch_x_reg),
    .pitch_y_reg(pitch_y_reg),
    .pitch_z_reg(pitch_z_reg),
    .shift1_reg(shift1_reg),
    .shift2_reg(shift2_reg),
    .beat(beat),
    .pt_start(pt_start),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .pitch_x(pitch_x),
    .pitch_y(pitch_y),
    .pitch_z(pitch_z),
    .shift1(shift1),
    .shift2(shift2),
    .tile_number(tile_number),
    .clear_done(clear_done),
    .drain_done(drain_done),
    .tile_open(tile_open),
    .tile_end(tile_end),
    .tile_empty(tile_empty),
    .discard(discard),
    .win_req(win_req),
    .win_grant(win_grant),
    .win_deny(win_deny),
    .status_ready(status_ready),
    .status_idle(status_idle),
    .status_tile(status_tile),
    .status_drain(status_drain)
  );

  vfe_quant u_quant (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .pt_start(pt_start),
    .beat(beat),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .origin_z(origin_z),
    .pitch_x(pitch_x),
    .pitch_y(pitch_y),
    .pitch_z(pitch_z),
    .point_valid(point_valid),
    .in_range(in_range),
    .range_drop(range_drop),
    .voxel_x(voxel_x),
    .voxel_y(voxel_y),
    .voxel_z(voxel_z),
    .feat_valid(feat_valid),
    .feat(feat)
  );

  vfe_hash u_hash (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .point_valid(point_valid),
    .in_range(in_range),
    .voxel_x(voxel_x),
    .voxel_y(voxel_y),
    .voxel_z(voxel_z),
    .tile_open(tile_open),
    .vox_valid(vox_valid),
    .vox_new(vox_new),
    .vox_index(vox_index),
    .site_append(site_append),
    .site_update(site_update),
    .probe_drop(probe_drop),
    .voxel_drop(voxel_drop),
    .voxel_count(voxel_count),
    .clear_done(clear_done),
    .drain_h_ce(drain_h_ce),
    .drain_h_we(drain_h_we),
    .drain_h_addr(drain_h_addr),
    .h0_rdata(h0_rdata),
    .h1_rdata(h1_rdata)
  );

  vfe_sites u_sites (
    .clk(clk),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .site_append(site_append),
    .site_update(site_update),
    .site_index(vox_index),
    .site_key({voxel_z, voxel_y, voxel_x}),
    .drain_al_ce(drain_al_ce),
    .drain_al_addr(drain_al_addr),
    .al_rdata(al_rdata)
  );

  vfe_mlp u_mlp (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .pt_start(pt_start),
    .feat_valid(feat_valid),
    .feat(feat),
    .shift1(shift1),
    .shift2(shift2),
    .vox_valid(vox_valid),
    .vox_new(vox_new),
    .vox_index(vox_index),
    .drain_f_ce(drain_f_ce),
    .drain_f_addr(drain_f_addr),
    .drain_f_rdata(drain_f_rdata),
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
    .win_rdata(win_rdata)
  );

  vfe_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .rst_q(rst_q),
    .scan_en(scan_en),
    .tile_open(tile_open),
    .tile_end(tile_end),
    .tile_empty(tile_empty),
    .tile_number(tile_number),
    .voxel_count(voxel_count),
    .pt_start(pt_start),
    .range_drop(range_drop),
    .probe_drop(probe_drop),
    .voxel_drop(voxel_drop),
    .drain_done(drain_done),
    .drain_h_ce(drain_h_ce),
    .drain_h_we(drain_h_we),
    .drain_h_addr(drain_h_addr),
    .h0_slot({h0_rdata[33], h0_rdata[7:0]}),
    .h1_slot({h1_rdata[33], h1_rdata[7:0]}),
    .drain_al_ce(drain_al_ce),
    .drain_al_addr(drain_al_addr),
    .al_rdata(al_rdata),
    .drain_f_ce(drain_f_ce),
    .drain_f_addr(drain_f_addr),
    .drain_f_rdata(drain_f_rdata),
    .vox_tdata(vox_tdata),
    .vox_tuser(vox_tuser),
    .vox_tlast(vox_tlast),
    .vox_tvalid(vox_tvalid),
    .vox_tready(vox_tready)
  );

  // counters read as zero from the first edge of a core reset
  assign counter_clear = ~rst_n | ~rst_q;
  assign counter_event = {discard, drain_done, voxel_drop, probe_drop, range_drop, pt_start};

  for (genvar c = 0; c < 6; c++) begin : g_counter
    logic        count_enable;
    logic        count_clk;
    logic [31:0] count_q;

    assign count_enable = counter_event[c] | counter_clear;

    vfe_clock_gate u_count_gate (
      .clk(clk),
      .enable(count_enable),
      .scan_en(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (counter_clear) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counters[c] = count_q;
  end

  assign count_points = counters[0];
  assign count_range = counters[1];
  assign count_probe = counters[2];
  assign count_voxel = counters[3];
  assign count_tiles = counters[4];
  assign count_discards = counters[5];
endmodule
