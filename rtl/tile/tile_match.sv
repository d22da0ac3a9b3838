// ============================================================================
// tile_match.sv                 Entry word pipeline and match stages
// ============================================================================

module tile_match
  import tme_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,

  input  logic                            word_accept,
  input  logic [WORD_BITS-1:0]            ent_data,
  input  logic [POS_BITS-1:2]             ent_pos,
  input  logic                            ent_last,

  input  logic [BATCH-1:0]                header_valid,
  input  logic [BATCH-1:0][KEY_BITS-1:0]  key,
  input  logic [BATCH-1:0][POS_BITS-1:0]  horizon,

  output logic [BATCH-1:0]                matched,
  output logic [BATCH-1:0][SLOT_BITS-1:0] slot,
  output logic [STAGES-1:0]               complete
);

  logic [STAGES-1:0]                      word_valid;
  logic [STAGES-1:0]                      word_last;
  logic [STAGES-1:0][POS_BITS-1:2]        word_pos;
  logic [STAGES-1:0][WORD_BITS-1:0]       word_data;

  // The final stage's claims have no reader and are removed in synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:0][LANES-1:0]             claim;
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Word pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[STAGES-2:0], word_accept};
    end
  end

  // Stage 0 loads only on a read-valid word, so bank output that was not
  // read never reaches the comparators.
  always_ff @(posedge clk) begin
    if (word_accept) begin
      word_data[0] <= ent_data;
      word_pos[0]  <= ent_pos;
      word_last[0] <= ent_last;
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : shift
    always_ff @(posedge clk) begin
      if (word_valid[s-1]) begin
        word_data[s] <= word_data[s-1];
        word_pos[s]  <= word_pos[s-1];
        word_last[s] <= word_last[s-1];
      end
    end
  end

  // ==========================================================================
  // Match stages
  // ==========================================================================

  assign claim[0] = '0;

  for (genvar s = 0; s < STAGES; s++) begin : stage
    tile_stage u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .word_valid   (word_valid[s]),
      .word_last    (word_last[s]),
      .word_pos     (word_pos[s]),
      .word_data    (word_data[s]),
      .header_valid (header_valid[STAGE_HEADERS*s +: STAGE_HEADERS]),
      .key          (key[STAGE_HEADERS*s +: STAGE_HEADERS]),
      .horizon      (horizon[STAGE_HEADERS*s +: STAGE_HEADERS]),
      .claim_in     (claim[s]),
      .claim_out    (claim[s+1]),
      .matched      (matched[STAGE_HEADERS*s +: STAGE_HEADERS]),
      .slot         (slot[STAGE_HEADERS*s +: STAGE_HEADERS]),
      .complete     (complete[s])
    );
  end

endmodule
