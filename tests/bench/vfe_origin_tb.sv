// Extra bench of vfe_top (signoff/vfe.toml): tiles whose origin has bit 14
// unlike its sign bit on every axis, which no run of the testbench sends. It
// drives and checks the block with the testbench's class and the model, so
// every output beat, latency and counter is compared as in the testbench.

package vfe_origin_pkg;
  import vfe_model_pkg::*;
  import vfe_bench_pkg::*;

  class vfe_origin_bench extends vfe_bench;
    // the same voxels at the standard pitches under the standard origin and
    // under origins at both ends of the two ranges where bit 14 differs from
    // bit 15 (0x4000 to 0x7FFF and 0x8000 to 0xBFFF); z at 0x7E00 still
    // reaches voxel 31, and x and y at 0x5000 still reach voxel 511
    task run_far_origins();
      point_list_t shared;
      logic [47:0] origins[4];

      origins[0] = {16'h4000, 16'h4000, 16'hBFF0};
      origins[1] = {16'hBFF0, 16'hBFF0, 16'h4000};
      origins[2] = {16'h7E00, 16'h8000, 16'h5000};
      origins[3] = {16'h8000, 16'h5000, 16'h8000};

      start_block(1'b1);
      set_vox_ready(60);
      set_response_ready(70);
      set_point_user(50);
      shared = voxel_box(20, 500, 300, 10, 12, 4);

      queue_standard_tile(16'd20, pick_points(shared, 16, 10), 0, 60, 0);
      foreach (origins[n]) begin
        queue_tile(16'(21 + n), origins[n], STANDARD_PITCH_XY, STANDARD_PITCH_XY, STANDARD_PITCH_Z,
                   pick_points(shared, 16, 0), 0, 60, 0);
      end
      wait_quiet();
      check_registers();
      finish_run(1'b1);
    endtask

    // as the testbench's run, with this bench's runs
    task run_extra(string name, int seed);
      test_name = name;
      stimulus_state ^= mix(64'(seed));
      noise_state ^= mix(64'(seed) + 64'd77);
      $display("run %s seed %0d", test_name, seed);
      case (test_name)
        "far_origins": run_far_origins();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      if (errors != 0) begin
        finish_failed();
      end
      $display("run %s ended at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
      $finish;
    endtask
  endclass
endpackage

module vfe_origin_tb;
  import vfe_bench_pkg::*;
  import vfe_origin_pkg::*;

  real period_ns = 0.9375;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  longint rising_edges = 0;
  logic scan_en = 1'b0;
  logic [16:0] scan_out;
  drive_t drive = '0;
  wire observed_t seen;
  vfe_origin_bench bench;

  vfe_top dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(drive.rst_n),
    .lite_rst_n(drive.lite_rst_n),
    .pt_tdata(drive.pt_tdata),
    .pt_tuser(drive.pt_tuser),
    .pt_tlast(drive.pt_tlast),
    .pt_tvalid(drive.pt_tvalid),
    .pt_tready(seen.pt_tready),
    .csr_awaddr(drive.csr_awaddr),
    .csr_awvalid(drive.csr_awvalid),
    .csr_awready(seen.csr_awready),
    .csr_wdata(drive.csr_wdata),
    .csr_wstrb(drive.csr_wstrb),
    .csr_wvalid(drive.csr_wvalid),
    .csr_wready(seen.csr_wready),
    .csr_bresp(seen.csr_bresp),
    .csr_bvalid(seen.csr_bvalid),
    .csr_bready(drive.csr_bready),
    .csr_araddr(drive.csr_araddr),
    .csr_arvalid(drive.csr_arvalid),
    .csr_arready(seen.csr_arready),
    .csr_rdata(seen.csr_rdata),
    .csr_rresp(seen.csr_rresp),
    .csr_rvalid(seen.csr_rvalid),
    .csr_rready(drive.csr_rready),
    .vox_tdata(seen.vox_tdata),
    .vox_tuser(seen.vox_tuser),
    .vox_tlast(seen.vox_tlast),
    .vox_tvalid(seen.vox_tvalid),
    .vox_tready(drive.vox_tready),
    .isp_in(drive.isp_in),
    .isp_out(seen.isp_out),
    .scan_en(scan_en),
    .scan_in(drive.scan_in),
    .scan_out(scan_out)
  );

  // the class acts half a period before each rising edge, inside the clock
  // process, as in the testbench
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      observed_t observed;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      rising_edges++;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
      if (bench != null) begin
        observed = seen;
        observed.lite_clk = lite_clk;
        bench.tick(observed, rising_edges);
        drive = bench.drive;
      end
    end
  end

  initial begin
    string test_name;
    int seed;
    test_name = "far_origins";
    seed = 1;
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", bench.max_errors));
    $display("clock period %0.4f ns", period_ns);
    bench.run_extra(test_name, seed);
  end
endmodule
