module vfe_tb;
  import vfe_bench_pkg::*;

  real period_ns = 0.9375;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  longint rising_edges = 0;

  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic [63:0] pt_tdata = '0;
  logic [0:0] pt_tuser = '0;
  logic pt_tlast = '0;
  logic pt_tvalid = '0;
  logic pt_tready;
  logic [11:0] csr_awaddr = '0;
  logic csr_awvalid = '0;
  logic csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  logic csr_wvalid = '0;
  logic csr_wready;
  logic [1:0] csr_bresp;
  logic csr_bvalid;
  logic csr_bready = '0;
  logic [11:0] csr_araddr = '0;
  logic csr_arvalid = '0;
  logic csr_arready;
  logic [31:0] csr_rdata;
  logic [1:0] csr_rresp;
  logic csr_rvalid;
  logic csr_rready = '0;
  logic [127:0] vox_tdata;
  logic [1:0] vox_tuser;
  logic vox_tlast;
  logic vox_tvalid;
  logic vox_tready = '0;
  logic [287:0] isp_in = '0;
  logic [287:0] isp_out;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  vfe_bench bench;

  vfe_top dut (.*);

  // the bench acts once a cycle, half a period before the rising edge and inside the clock process,
  // because Verilator let some flops miss inputs that a block waiting on the falling edge had written
  task automatic bench_cycle();
    observed_t observed;
    if (bench == null) begin
      return;
    end
    observed.lite_clk = lite_clk;
    observed.pt_tready = pt_tready;
    observed.vox_tdata = vox_tdata;
    observed.vox_tuser = vox_tuser;
    observed.vox_tlast = vox_tlast;
    observed.vox_tvalid = vox_tvalid;
    observed.csr_awready = csr_awready;
    observed.csr_wready = csr_wready;
    observed.csr_bresp = csr_bresp;
    observed.csr_bvalid = csr_bvalid;
    observed.csr_arready = csr_arready;
    observed.csr_rdata = csr_rdata;
    observed.csr_rresp = csr_rresp;
    observed.csr_rvalid = csr_rvalid;
    observed.isp_out = isp_out;
    bench.tick(observed, rising_edges);
    rst_n = bench.drive.rst_n;
    lite_rst_n = bench.drive.lite_rst_n;
    pt_tdata = bench.drive.pt_tdata;
    pt_tuser = bench.drive.pt_tuser;
    pt_tlast = bench.drive.pt_tlast;
    pt_tvalid = bench.drive.pt_tvalid;
    csr_awaddr = bench.drive.csr_awaddr;
    csr_awvalid = bench.drive.csr_awvalid;
    csr_wdata = bench.drive.csr_wdata;
    csr_wstrb = bench.drive.csr_wstrb;
    csr_wvalid = bench.drive.csr_wvalid;
    csr_bready = bench.drive.csr_bready;
    csr_araddr = bench.drive.csr_araddr;
    csr_arvalid = bench.drive.csr_arvalid;
    csr_rready = bench.drive.csr_rready;
    vox_tready = bench.drive.vox_tready;
    isp_in = bench.drive.isp_in;
    scan_in = bench.drive.scan_in;
  endtask

  // lite_clk rises with every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      rising_edges++;
      #(period_ns * 0.5 * 1ns);
      clk = 1'b0;
      bench_cycle();
    end
  end

  initial begin
    string test_name;
    int seed;
    test_name = "workload";
    seed = 1;
    bench = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", bench.max_errors));
    $display("clock period %0.4f ns", period_ns);
    bench.run(test_name, seed);
  end
endmodule
