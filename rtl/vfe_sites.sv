module vfe_sites (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        scan_en,

  // lookup result, cycle 20
  input  logic        site_append,
  input  logic        site_update,
  input  logic [7:0]  site_index,
  input  logic [24:0] site_key,

  // drain access
  input  logic        drain_al_ce,
  input  logic [7:0]  drain_al_addr,
  output logic [31:0] al_rdata
);
  localparam logic [6:0] COUNT_LIMIT = 7'd127;

  logic [3:1]  update_q;
  logic [6:0]  count;
  logic [6:0]  count_next;
  logic        write_issue;
  logic        ce_next;
  logic        we_next;
  logic [7:0]  addr_next;
  logic [31:0] wdata_next;
  logic        al_ce_q;
  logic        al_we_q;
  logic [7:0]  al_addr_q;
  logic [31:0] al_wdata_q;
  logic        request_clk;
  logic [31:0] al_rd_out;
  logic        read_q;
  logic        rdata_clk;

  // point count update: read in cycle 21, register in 23, write in 24
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      update_q <= 3'd0;
    end else begin
      update_q <= {update_q[2:1], site_update};
    end
  end

  assign count = al_rdata[31:25];
  assign count_next = (count == COUNT_LIMIT) ? COUNT_LIMIT : count + 7'd1;
  assign write_issue = site_append | update_q[3];

  // requests: append, count read and write, drain read
  assign ce_next = site_append | site_update | update_q[3] | drain_al_ce;
  assign we_next = write_issue;
  assign addr_next = drain_al_ce ? drain_al_addr : site_index;
  assign wdata_next = site_append ? {7'd1, site_key} : {count_next, al_rdata[24:0]};

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      al_ce_q <= 1'b0;
    end else begin
      al_ce_q <= ce_next;
    end
  end

  vfe_clock_gate u_request_gate (
    .clk(clk),
    .enable(ce_next),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    al_we_q <= we_next;
    al_addr_q <= addr_next;
    al_wdata_q <= wdata_next;
  end

  vfe_sram_site u_al (
    .clk(clk),
    .scan_en(scan_en),
    .ce(al_ce_q),
    .we(al_we_q),
    .addr(al_addr_q),
    .wdata(al_wdata_q),
    .rdata(al_rd_out)
  );

  // read register, loaded in the cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_q <= 1'b0;
    end else begin
      read_q <= al_ce_q & ~al_we_q;
    end
  end

  vfe_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gclk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    al_rdata <= al_rd_out;
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a simulation may start in any state
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_q === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // one requester a cycle on the active-site list
  request_owner : assert property (@(posedge clk) disable iff (!rst_q || !reset_seen)
    $onehot0({site_append, site_update, update_q[3], drain_al_ce}));
`endif
endmodule
