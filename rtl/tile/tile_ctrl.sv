// ============================================================================
// tile_ctrl.sv                  Batch state and scan handshake
// ============================================================================

module tile_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic gather_empty,
  output logic swap,

  output logic ent_scan_req,
  input  logic ent_scan_ack,
  input  logic ent_valid,
  input  logic ent_last,
  output logic word_accept,

  input  logic drained,
  input  logic batch_stored,
  input  logic claims_done,
  output logic claim_pending
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    SCAN,
    DRAIN,
    RESULT
  } state_t;

  state_t state;
  state_t state_next;
  logic   batch_done;

  // ==========================================================================
  // Batch state
  // ==========================================================================

  // results stored, claims out
  assign batch_done = batch_stored & claims_done;

  always_comb begin
    state_next = state;
    swap       = 1'b0;
    case (state)
      REQUEST: begin
        if (ent_scan_ack) begin
          state_next = SCAN;
        end
      end
      SCAN: begin
        if (ent_valid && ent_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = RESULT;
        end
      end
      RESULT: begin
        if (batch_done && !gather_empty) begin
          swap       = 1'b1;
          state_next = REQUEST;
        end else if (batch_done) begin
          state_next = IDLE;
        end
      end
      // IDLE and unused codes
      default: begin
        if (!gather_empty) begin
          swap       = 1'b1;
          state_next = REQUEST;
        end
      end
    endcase
  end

  // state register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Scan handshake
  // ==========================================================================

  assign ent_scan_req = state == REQUEST;
  assign word_accept  = ent_valid & (state == SCAN);

  // Withdraws and the next grant in the bank controller wait on this level.
  // It rises after the scan grant and falls once the batch's last claim is
  // taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_pending <= 1'b0;
    end else if (ent_scan_ack) begin
      claim_pending <= 1'b1;
    end else if (claims_done) begin
      claim_pending <= 1'b0;
    end
  end

endmodule
