// ============================================================================
// res_merge.sv                  Round robin of tile results
// ============================================================================

module res_merge
  import tme_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             se,

  input  logic [TILES-1:0]                 res_valid,
  output logic [TILES-1:0]                 res_ready,
  input  logic [TILES-1:0]                 res_match,
  input  logic [TILES-1:0][SLOT_BITS-1:0]  res_slot,
  input  logic [TILES-1:0][SEQ_BITS-1:0]   res_seq,
  input  logic [TILES-1:0][POS_BITS-1:0]   res_horizon,

  output logic                             m_res_tvalid,
  input  logic                             m_res_tready,
  output logic [63:0]                      m_res_tdata,

  output logic                             res_sent,
  output logic                             res_matched
);

  logic [2:0]             pointer;
  logic [2*TILES-1:0]     request_twice;
  logic [TILES-1:0]       request_rotated;
  logic                   found;
  logic [2:0]             offset;
  logic [2:0]             winner;
  logic                   load;
  logic [63:0]            beat;
  logic [1:0]             buffer_count;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // Requests are rotated so that the tile after the last winner comes first.
  assign request_twice   = {res_valid, res_valid};
  assign request_rotated = TILES'(request_twice >> pointer);

  always_comb begin
    found  = 1'b0;
    offset = 3'd0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (request_rotated[i]) begin
        found  = 1'b1;
        offset = 3'(i);
      end
    end
  end

  assign winner = pointer + offset;

  // The buffer takes a beat only while it holds at most one, so tile ready
  // never depends on m_res_tready.
  assign load = found & (buffer_count != 2'd2);

  for (genvar t = 0; t < TILES; t++) begin : g_ready
    assign res_ready[t] = load & (winner == 3'(t));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
    end else if (load) begin
      pointer <= winner + 3'd1;
    end
  end

  // ==========================================================================
  // Result beat
  // ==========================================================================

  always_comb begin
    beat        = 64'h0;
    beat[31:0]  = res_seq[winner];
    beat[41:32] = res_match[winner] ? res_slot[winner] : '0;
    beat[44:42] = winner;
    beat[59:48] = res_horizon[winner];
    beat[63]    = res_match[winner];
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  tme_queue #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (se),
    .push       (load),
    .push_data  (beat),
    .pop        (m_res_tvalid & m_res_tready),
    .head       (m_res_tdata),
    .count      (buffer_count)
  );

  // Valid is cut in the cycle that the reset first reaches this unit, since
  // the buffer is cleared at the next edge.
  assign m_res_tvalid = (buffer_count != 2'd0) & rst_n;
  assign res_sent     = m_res_tvalid & m_res_tready;
  assign res_matched  = res_sent & m_res_tdata[63];

endmodule
