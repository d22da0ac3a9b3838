// ============================================================================
// tme_clk_switch.sv             Glitch-free two-clock switch
// ============================================================================

module tme_clk_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  logic a_meta;
  logic a_on;
  logic b_meta;
  logic b_on;

  // Each side turns on only after the other side is off, and changes on its
  // own falling edge, so neither clock is cut while high.
  always_ff @(negedge clk_a) begin
    a_meta <= ~select_b & ~b_on;
    a_on   <= a_meta;
  end

  always_ff @(negedge clk_b) begin
    b_meta <= select_b & ~a_on;
    b_on   <= b_meta;
  end

  assign clk_out = (clk_a & a_on) | (clk_b & b_on);

endmodule
