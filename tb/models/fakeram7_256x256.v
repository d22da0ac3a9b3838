// ============================================================================
// fakeram7_256x256.v            Plain-write simulation model of the bank
// ============================================================================

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS               = 256;
  parameter WORD_DEPTH         = 256;
  parameter ADDR_WIDTH         = 8;
  // Kept for the parameter list of the kit macro, which this model stands in for.
  /* verilator lint_off UNUSEDPARAM */
  parameter corrupt_mem_on_X_p = 1;
  /* verilator lint_on UNUSEDPARAM */

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // A write replaces the word, and the read port returns the word stored
  // before the edge. The output holds while the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
