`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 17;
  localparam int CHECKED_BITS = 200;
  localparam int REPORTED = 4;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];

  // both clocks at the shift rate, rising together
  always #5 clk = ~clk;
  always #5 lite_clk = ~lite_clk;

  vfe_top u_dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(1'b1),
    .lite_rst_n(1'b1),
    .pt_tdata(64'd0),
    .pt_tuser(1'b0),
    .pt_tlast(1'b0),
    .pt_tvalid(1'b0),
    .pt_tready(),
    .csr_awaddr(12'd0),
    .csr_awvalid(1'b0),
    .csr_awready(),
    .csr_wdata(32'd0),
    .csr_wstrb(4'd0),
    .csr_wvalid(1'b0),
    .csr_wready(),
    .csr_bresp(),
    .csr_bvalid(),
    .csr_bready(1'b0),
    .csr_araddr(12'd0),
    .csr_arvalid(1'b0),
    .csr_arready(),
    .csr_rdata(),
    .csr_rresp(),
    .csr_rvalid(),
    .csr_rready(1'b0),
    .vox_tdata(),
    .vox_tuser(),
    .vox_tlast(),
    .vox_tvalid(),
    .vox_tready(1'b0),
    .isp_in(288'd0),
    .isp_out(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bit k of the stream shifted into a chain
  function automatic bit pattern(int chain, int k);
    logic [31:0] mixed;
    mixed = 32'(k) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    return mixed[17];
  endfunction

  initial begin
    int chains;
    int longest;
    int total_mismatches;
    int total_checked;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: +chains=%0d must be given and equal %0d", chains, CHAINS);
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), length[i])) begin
        $fatal(1, "scan: no +chain_length_%0d", i);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", i), value)) begin
        $fatal(1, "scan: no +chain_invert_%0d", i);
      end
      if (length[i] < 1) begin
        $fatal(1, "scan: chain %0d has no flops", i);
      end
      invert[i] = value[0];
      longest = length[i] > longest ? length[i] : longest;
    end

    for (int i = 0; i < CHAINS; i++) begin
      scan_in[i] = pattern(i, 0);
    end

    // bit k enters at rising edge k+1, so after edge m the chain end shows bit m-length
    for (int m = 1; m <= longest + CHECKED_BITS; m++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (m >= length[i]) begin
          logic expected;
          expected = pattern(i, m - length[i]) ^ invert[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] < REPORTED) begin
              $display("scan: chain %0d bit %0d out %b expected %b at %0t", i, m - length[i], scan_out[i], expected, $time);
            end
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern(i, m);
      end
    end

    total_mismatches = 0;
    total_checked = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d inverting %0d checked %0d mismatches %0d", i, length[i], invert[i], checked[i], mismatches[i]);
      total_mismatches += mismatches[i];
      total_checked += checked[i];
    end
    $display("scan_shift_bits_checked %0d", total_checked);
    $display("scan_shift_mismatches %0d", total_mismatches);
    if (total_mismatches != 0) begin
      $error("scan: %0d bits came out wrong", total_mismatches);
    end
    $finish;
  end
endmodule
