// ============================================================================
// tme_clk_gate.sv               Latch-based clock gate
// ============================================================================

module tme_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_en;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
