// ============================================================================
// rst_sync.sv                   Reset synchronizer and distribution register
// ============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic synced_n;

  // Assertion is synchronized as well as release, so the reset reaches every
  // flop as an ordinary timed signal and never cuts a cycle short.
  tme_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_n)
  );

  // Distribution register
  always_ff @(posedge clk) begin
    sync_rst_n <= synced_n;
  end

endmodule
