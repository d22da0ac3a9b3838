// ============================================================================
// tme_tile.sv                   Match tile partition top
// ============================================================================

module tme_tile
  import tme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Scan ports are connected by scan insertion after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out,

  input  logic                   hdr_valid,
  output logic                   hdr_ready,
  input  logic [KEY_BITS-1:0]    hdr_key,
  input  logic [SEQ_BITS-1:0]    hdr_seq,
  input  logic [POS_BITS-1:0]    hdr_horizon,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic                   res_match,
  output logic [SLOT_BITS-1:0]   res_slot,
  output logic [SEQ_BITS-1:0]    res_seq,
  output logic [POS_BITS-1:0]    res_horizon,

  output logic                   ent_scan_req,
  output logic [POS_BITS-1:0]    ent_scan_top,
  input  logic                   ent_scan_ack,
  input  logic                   ent_valid,
  input  logic [WORD_BITS-1:0]   ent_data,
  input  logic [POS_BITS-1:2]    ent_pos,
  input  logic                   ent_last,
  output logic                   ent_last_ready,

  output logic                   claim_valid,
  input  logic                   claim_ready,
  output logic [SLOT_BITS-1:0]   claim_slot,
  output logic                   claim_pending
);

  logic                            swap;
  logic                            gather_empty;
  logic                            word_accept;
  logic                            batch_stored;
  logic                            claims_done;

  logic [BATCH_BITS-1:0]           active_count;
  logic [BATCH-1:0]                active_valid;
  logic [BATCH-1:0][KEY_BITS-1:0]  active_key;
  logic [BATCH-1:0][SEQ_BITS-1:0]  active_seq;
  logic [BATCH-1:0][POS_BITS-1:0]  active_horizon;

  logic [BATCH-1:0]                matched;
  logic [BATCH-1:0][SLOT_BITS-1:0] slot;
  logic [STAGES-1:0]               complete;

  assign scan_out = '0;

  // ==========================================================================
  // Batch control
  // ==========================================================================

  tile_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .gather_empty  (gather_empty),
    .swap          (swap),
    .ent_scan_req  (ent_scan_req),
    .ent_scan_ack  (ent_scan_ack),
    .ent_valid     (ent_valid),
    .ent_last      (ent_last),
    .word_accept   (word_accept),
    .drained       (complete[STAGES-1]),
    .batch_stored  (batch_stored),
    .claims_done   (claims_done),
    .claim_pending (claim_pending)
  );

  // ==========================================================================
  // Header batches
  // ==========================================================================

  tile_batch u_batch (
    .clk            (clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_key        (hdr_key),
    .hdr_seq        (hdr_seq),
    .hdr_horizon    (hdr_horizon),
    .swap           (swap),
    .gather_empty   (gather_empty),
    .active_count   (active_count),
    .active_valid   (active_valid),
    .active_key     (active_key),
    .active_seq     (active_seq),
    .active_horizon (active_horizon),
    .scan_top       (ent_scan_top)
  );

  // ==========================================================================
  // Match array
  // ==========================================================================

  tile_match u_match (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (swap),
    .word_accept  (word_accept),
    .ent_data     (ent_data),
    .ent_pos      (ent_pos),
    .ent_last     (ent_last),
    .header_valid (active_valid),
    .key          (active_key),
    .horizon      (active_horizon),
    .matched      (matched),
    .slot         (slot),
    .complete     (complete)
  );

  // ==========================================================================
  // Results and claims
  // ==========================================================================

  tile_result u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (swap),
    .active_count   (active_count),
    .active_seq     (active_seq),
    .active_horizon (active_horizon),
    .matched        (matched),
    .slot           (slot),
    .complete       (complete),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_match      (res_match),
    .res_slot       (res_slot),
    .res_seq        (res_seq),
    .res_horizon    (res_horizon),
    .ent_last_ready (ent_last_ready),
    .claim_valid    (claim_valid),
    .claim_ready    (claim_ready),
    .claim_slot     (claim_slot),
    .batch_stored   (batch_stored),
    .claims_done    (claims_done)
  );

endmodule
