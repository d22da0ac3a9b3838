// ============================================================================
// tile_stage.sv                 Comparators and resolver for four headers
// ============================================================================

module tile_stage
  import tme_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      clear,

  input  logic                                      word_valid,
  input  logic                                      word_last,
  input  logic [POS_BITS-1:2]                       word_pos,
  input  logic [WORD_BITS-1:0]                      word_data,

  input  logic [STAGE_HEADERS-1:0]                  header_valid,
  input  logic [STAGE_HEADERS-1:0][KEY_BITS-1:0]    key,
  input  logic [STAGE_HEADERS-1:0][POS_BITS-1:0]    horizon,

  input  logic [LANES-1:0]                          claim_in,
  output logic [LANES-1:0]                          claim_out,

  output logic [STAGE_HEADERS-1:0]                  matched,
  output logic [STAGE_HEADERS-1:0][SLOT_BITS-1:0]   slot,
  output logic                                      complete
);

  logic [LANES-1:0][15:0]                    entry_context;
  logic [LANES-1:0][15:0]                    entry_source;
  logic [LANES-1:0][31:0]                    entry_tag;
  logic [LANES-1:0]                          entry_live;
  logic [LANES-1:0]                          entry_any_source;
  logic [LANES-1:0]                          entry_any_tag;
  logic [STAGE_HEADERS*LANES-1:0]            compare;

  logic                                      match_valid;
  logic                                      match_last;
  logic [SLOT_BITS-1:2]                      match_word;
  logic [STAGE_HEADERS*LANES-1:0]            match_bits;

  logic [STAGE_HEADERS:0][LANES-1:0]         free;
  logic [STAGE_HEADERS-1:0][LANES-1:0]       candidate;
  logic [STAGE_HEADERS-1:0][LANES-1:0]       pick;
  logic [STAGE_HEADERS-1:0][1:0]             lane;
  logic [STAGE_HEADERS-1:0]                  taking;
  logic [STAGE_HEADERS-1:0]                  take;

  // ==========================================================================
  // Compare
  // ==========================================================================

  // lane fields
  for (genvar k = 0; k < LANES; k++) begin : entry
    assign entry_context[k]    = word_data[KEY_BITS*k+48 +: 16];
    assign entry_source[k]     = word_data[KEY_BITS*k+32 +: 16];
    assign entry_tag[k]        = word_data[KEY_BITS*k    +: 32];
    assign entry_live[k]       = entry_context[k] != EMPTY_CONTEXT;
    assign entry_any_source[k] = entry_source[k] == ANY_SOURCE;
    assign entry_any_tag[k]    = entry_tag[k] == ANY_TAG;
  end

  // masked comparators
  for (genvar h = 0; h < STAGE_HEADERS; h++) begin : header
    for (genvar k = 0; k < LANES; k++) begin : lane_compare
      logic [POS_BITS-1:0] distance;
      logic                context_match;
      logic                source_match;
      logic                tag_match;
      logic                visible;

      // The sum is horizon - position - 1, and its top bit is clear exactly
      // when (horizon - position) mod 4096 lies in [1, 2048].
      assign distance      = horizon[h] + ~{word_pos, 2'(k)};
      assign visible       = ~distance[POS_BITS-1];
      assign context_match = entry_live[k] & (entry_context[k] == key[h][63:48]);
      assign source_match  = entry_any_source[k] | (entry_source[k] == key[h][47:32]);
      assign tag_match     = entry_any_tag[k] | (entry_tag[k] == key[h][31:0]);

      assign compare[LANES*h+k] = context_match & source_match & tag_match & visible;
    end
  end

  // match register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      match_bits <= compare;
      match_last <= word_last;
      match_word <= word_pos[SLOT_BITS-1:2];
    end
  end

  // ==========================================================================
  // Resolve
  // ==========================================================================

  // arrival order, lowest lane first
  assign free[0] = ~claim_in;

  for (genvar h = 0; h < STAGE_HEADERS; h++) begin : resolve
    assign taking[h]    = header_valid[h] & ~matched[h];
    assign candidate[h] = match_bits[LANES*h +: LANES] & free[h] & {LANES{taking[h]}};
    assign pick[h][0]   = candidate[h][0];
    assign pick[h][1]   = candidate[h][1] & ~candidate[h][0];
    assign pick[h][2]   = candidate[h][2] & ~|candidate[h][1:0];
    assign pick[h][3]   = candidate[h][3] & ~|candidate[h][2:0];
    assign free[h+1]    = free[h] & ~pick[h];
    assign take[h]      = match_valid & |candidate[h];
    assign lane[h][0]   = pick[h][1] | pick[h][3];
    assign lane[h][1]   = pick[h][2] | pick[h][3];
  end

  // claims one cycle behind the word
  always_ff @(posedge clk) begin
    claim_out <= ~free[STAGE_HEADERS];
  end

  // header outcome
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matched  <= '0;
      complete <= 1'b0;
    end else if (clear) begin
      matched  <= '0;
      complete <= 1'b0;
    end else begin
      matched  <= matched | take;
      complete <= complete | (match_valid & match_last);
    end
  end

  for (genvar h = 0; h < STAGE_HEADERS; h++) begin : outcome
    always_ff @(posedge clk) begin
      if (take[h]) begin
        slot[h] <= {match_word, lane[h]};
      end
    end
  end

endmodule
