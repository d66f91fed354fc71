// single-port macro behaviour: a write replaces the word, a read returns the
// word held before the edge, and rd_out is unknown in any cycle without ce_in
module sram_model #(
  parameter int BITS = 32,
  parameter int DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic [BITS-1:0]       wd_in,
  output logic [BITS-1:0]       rd_out
);
  logic [BITS-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end
endmodule
