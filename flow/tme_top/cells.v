// ============================================================================
// cells.v                       Wrapper to cell map for top synthesis
// ============================================================================

module tme_clk_gate (
  input  clk,
  input  enable,
  input  test_en,
  output gated_clk
);

  ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gated_clk)
  );

endmodule
