// ============================================================================
// tile_batch.sv                 Gather buffer and active header batch
// ============================================================================

module tile_batch
  import tme_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           hdr_valid,
  output logic                           hdr_ready,
  input  logic [KEY_BITS-1:0]            hdr_key,
  input  logic [SEQ_BITS-1:0]            hdr_seq,
  input  logic [POS_BITS-1:0]            hdr_horizon,

  input  logic                           swap,
  output logic                           gather_empty,

  output logic [BATCH_BITS-1:0]          active_count,
  output logic [BATCH-1:0]               active_valid,
  output logic [BATCH-1:0][KEY_BITS-1:0] active_key,
  output logic [BATCH-1:0][SEQ_BITS-1:0] active_seq,
  output logic [BATCH-1:0][POS_BITS-1:0] active_horizon,
  output logic [POS_BITS-1:0]            scan_top
);

  logic [BATCH_BITS-1:0]          gather_count;
  logic [BATCH_BITS-1:0]          gather_next;
  logic [BATCH_BITS-1:0]          write_index;
  logic                           load;
  logic [BATCH-1:0][KEY_BITS-1:0] gather_key;
  logic [BATCH-1:0][SEQ_BITS-1:0] gather_seq;
  logic [BATCH-1:0][POS_BITS-1:0] gather_horizon;
  logic [POS_BITS-1:0]            gather_top;
  logic [BATCH-1:0]               gather_valid;

  // ==========================================================================
  // Gather buffer
  // ==========================================================================

  // A header that arrives in the swap cycle goes to slot 0 of the new batch.
  assign load        = hdr_valid & hdr_ready;
  assign write_index = swap ? '0 : gather_count;
  assign gather_next = write_index + BATCH_BITS'(load);

  // count and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count <= '0;
      hdr_ready    <= 1'b0;
    end else begin
      gather_count <= gather_next;
      hdr_ready    <= gather_next != BATCH_BITS'(BATCH);
    end
  end

  // slot registers
  for (genvar i = 0; i < BATCH; i++) begin : gather
    always_ff @(posedge clk) begin
      if (load && write_index == BATCH_BITS'(i)) begin
        gather_key[i]     <= hdr_key;
        gather_seq[i]     <= hdr_seq;
        gather_horizon[i] <= hdr_horizon;
      end
    end
  end

  // last horizon gathered
  always_ff @(posedge clk) begin
    if (load) begin
      gather_top <= hdr_horizon;
    end
  end

  assign gather_empty = gather_count == '0;

  for (genvar i = 0; i < BATCH; i++) begin : slot_valid
    assign gather_valid[i] = gather_count > BATCH_BITS'(i);
  end

  // ==========================================================================
  // Active batch
  // ==========================================================================

  // The slot valid bits are registered to keep the count decode out of the
  // resolver path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count <= '0;
      active_valid <= '0;
    end else if (swap) begin
      active_count <= gather_count;
      active_valid <= gather_valid;
    end
  end

  // batch swap
  always_ff @(posedge clk) begin
    if (swap) begin
      active_key     <= gather_key;
      active_seq     <= gather_seq;
      active_horizon <= gather_horizon;
      scan_top       <= gather_top;
    end
  end

endmodule
