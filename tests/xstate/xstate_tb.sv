`timescale 1ps/1fs
module xstate_tb;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PITCH_X = 12'h008;
  localparam logic [11:0] ADDR_PITCH_Y = 12'h00c;
  localparam logic [11:0] ADDR_PITCH_Z = 12'h010;
  localparam logic [11:0] ADDR_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_POINTS = 12'h020;
  localparam logic [11:0] ADDR_WIN_ADDR = 12'h040;
  localparam logic [11:0] ADDR_WIN_DATA = 12'h044;
  localparam logic [15:0] PITCH = 16'h0400;
  localparam int CONTROLS = 11;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  longint cycle = 0;

  logic [63:0] pt_tdata = '0;
  logic [0:0] pt_tuser = '0;
  logic pt_tlast = 1'b0;
  logic pt_tvalid = 1'b0;
  logic pt_tready;
  logic [11:0] csr_awaddr = '0;
  logic csr_awvalid = 1'b0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = 1'b0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = 1'b0;
  logic [11:0] csr_araddr = '0;
  logic csr_arvalid = 1'b0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = 1'b0;
  logic [127:0] vox_tdata;
  logic [1:0] vox_tuser;
  logic vox_tlast;
  logic vox_tvalid;
  logic vox_tready = 1'b0;
  logic [287:0] isp_in = '0;
  logic [287:0] isp_out;
  logic [16:0] scan_out;

  bit checking = 1'b0;
  int unknown [CONTROLS];
  longint first_unknown [CONTROLS];
  longint samples = 0;
  int drains = 0;
  int beats = 0;

  // lite_clk is clk divided by two, both edges in the same time step
  always #468.75 clk = ~clk;
  always #937.5 lite_clk = ~lite_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      void'(report());
      $fatal(1, "xstate: watchdog after %0d cycles", cycle);
    end
  end

  vfe_top u_dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .pt_tdata(pt_tdata),
    .pt_tuser(pt_tuser),
    .pt_tlast(pt_tlast),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .csr_awaddr(csr_awaddr),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_bresp(csr_bresp),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_araddr(csr_araddr),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .vox_tdata(vox_tdata),
    .vox_tuser(vox_tuser),
    .vox_tlast(vox_tlast),
    .vox_tvalid(vox_tvalid),
    .vox_tready(vox_tready),
    .isp_in(isp_in),
    .isp_out(isp_out),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // control outputs, with the response codes only while their valid is high
  function automatic logic [CONTROLS-1:0] unknown_controls();
    return {
      $isunknown(pt_tready),
      $isunknown(csr_awready),
      $isunknown(csr_wready),
      $isunknown(csr_bvalid),
      $isunknown(csr_arready),
      $isunknown(csr_rvalid),
      $isunknown(vox_tvalid),
      $isunknown(vox_tlast),
      $isunknown(vox_tuser),
      csr_bvalid === 1'b1 && $isunknown(csr_bresp),
      csr_rvalid === 1'b1 && $isunknown(csr_rresp)
    };
  endfunction

  function automatic string control_name(int index);
    string names [CONTROLS] = '{"pt_tready", "csr_awready", "csr_wready", "csr_bvalid", "csr_arready",
                                "csr_rvalid", "vox_tvalid", "vox_tlast", "vox_tuser", "csr_bresp", "csr_rresp"};
    return names[CONTROLS - 1 - index];
  endfunction

  function automatic int report();
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown[i] != 0) begin
        $display("xstate: %s unknown in %0d samples, first in cycle %0d", control_name(i), unknown[i], first_unknown[i]);
      end
    end
    $display("xstate_cycles_checked %0d", samples);
    $display("xstate_output_beats %0d", beats);
    $display("xstate_unknown_samples %0d", unknown.sum());
    return unknown.sum();
  endfunction

  // sampled mid-cycle, when every flop has settled
  always @(negedge clk) begin
    if (checking) begin
      logic [CONTROLS-1:0] found;
      found = unknown_controls();
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (found[i]) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
            $display("xstate: %s unknown in cycle %0d", control_name(i), cycle);
          end
          unknown[i]++;
        end
      end
    end
  end

  // output back-pressure
  always @(posedge clk) begin
    vox_tready <= ($urandom_range(0, 3) != 0);
    if (vox_tvalid === 1'b1 && vox_tready === 1'b1) begin
      beats <= beats + 1;
      if (vox_tlast === 1'b1) begin
        drains <= drains + 1;
      end
    end
  end

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    csr_awaddr <= address;
    csr_awvalid <= 1'b1;
    csr_wdata <= data;
    csr_wstrb <= 4'hf;
    csr_wvalid <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (csr_awvalid && csr_awready === 1'b1) begin
        address_done = 1'b1;
        csr_awvalid <= 1'b0;
      end
      if (csr_wvalid && csr_wready === 1'b1) begin
        data_done = 1'b1;
        csr_wvalid <= 1'b0;
      end
    end
    csr_bready <= 1'b1;
    do begin
      @(posedge lite_clk);
    end while (csr_bvalid !== 1'b1);
    response = csr_bresp;
    csr_bready <= 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    csr_araddr <= address;
    csr_arvalid <= 1'b1;
    do begin
      @(posedge lite_clk);
    end while (csr_arready !== 1'b1);
    csr_arvalid <= 1'b0;
    csr_rready <= 1'b1;
    do begin
      @(posedge lite_clk);
    end while (csr_rvalid !== 1'b1);
    data = csr_rdata;
    response = csr_rresp;
    csr_rready <= 1'b0;
  endtask

  task automatic configure();
    logic [1:0] response;
    csr_write(ADDR_PITCH_X, {16'd0, PITCH}, response);
    csr_write(ADDR_PITCH_Y, {16'd0, PITCH}, response);
    csr_write(ADDR_PITCH_Z, {16'd0, PITCH}, response);
    csr_write(ADDR_SHIFT, 32'h0000_0808, response);
    csr_write(ADDR_CTRL, 32'd1, response);
  endtask

  task automatic send_beat(input logic [63:0] data, input bit header, input bit last);
    pt_tdata <= data;
    pt_tuser <= header;
    pt_tlast <= last;
    pt_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (pt_tready !== 1'b1);
    pt_tvalid <= 1'b0;
    pt_tlast <= 1'b0;
  endtask

  function automatic logic [63:0] point(int x, int y, int z, int intensity);
    return {8'd0, 8'(intensity), 16'(z), 16'(y), 16'(x)};
  endfunction

  task automatic send_points(int count, bit last);
    for (int i = 0; i < count; i++) begin
      int x = $urandom_range(0, 900) - (i == 3 ? 1000 : 0);
      send_beat(point(x, $urandom_range(0, 900), $urandom_range(0, 400), $urandom_range(0, 255)), 1'b0, last && i == count - 1);
    end
  endtask

  task automatic wait_drains(int count);
    while (drains < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    int tile;

    // both resets, then release
    tile = 0;
    wait_cycles(20);
    rst_n <= 1'b1;
    lite_rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;

    // a tile of points, one of them out of range
    configure();
    csr_read(ADDR_STATUS, data, response);
    csr_read(ADDR_WIN_DATA, data, response);
    csr_write(ADDR_WIN_ADDR, 32'h0000_0200, response);
    csr_write(ADDR_WIN_DATA, 32'h0102_0304, response);
    send_beat({16'(++tile), 48'd0}, 1'b1, 1'b0);
    send_points(4, 1'b0);
    csr_write(ADDR_WIN_DATA, 32'h0506_0708, response);
    send_points(12, 1'b1);
    wait_drains(1);

    // an empty tile, and a stray beat without a tile
    send_beat({16'(++tile), 48'd0}, 1'b1, 1'b1);
    wait_drains(2);
    send_points(1, 1'b1);

    // core reset alone in mid-tile, which discards the rest of the tile
    send_beat({16'(++tile), 48'd0}, 1'b1, 1'b0);
    send_points(3, 1'b0);
    rst_n <= 1'b0;
    wait_cycles(4);
    rst_n <= 1'b1;
    send_points(3, 1'b1);
    send_beat({16'(++tile), 48'd0}, 1'b1, 1'b0);
    send_points(4, 1'b1);
    wait_drains(3);

    // control-register reset alone in mid-tile, after which the tile still drains
    send_beat({16'(++tile), 48'd0}, 1'b1, 1'b0);
    send_points(2, 1'b0);
    @(posedge lite_clk);
    lite_rst_n <= 1'b0;
    repeat (4) @(posedge lite_clk);
    lite_rst_n <= 1'b1;
    send_points(2, 1'b1);
    wait_drains(4);
    csr_read(ADDR_CTRL, data, response);
    configure();
    csr_read(ADDR_POINTS, data, response);
    wait_cycles(100);

    checking = 1'b0;
    if (report() != 0) begin
      $error("xstate: control outputs were unknown after reset");
    end
    $finish;
  end
endmodule
