// ============================================================================
// tile_result.sv                Results and claims in arrival order
// ============================================================================

module tile_result
  import tme_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,

  input  logic [BATCH_BITS-1:0]           active_count,
  input  logic [BATCH-1:0][SEQ_BITS-1:0]  active_seq,
  input  logic [BATCH-1:0][POS_BITS-1:0]  active_horizon,
  input  logic [BATCH-1:0]                matched,
  input  logic [BATCH-1:0][SLOT_BITS-1:0] slot,
  input  logic [STAGES-1:0]               complete,

  output logic                            res_valid,
  input  logic                            res_ready,
  output logic                            res_match,
  output logic [SLOT_BITS-1:0]            res_slot,
  output logic [SEQ_BITS-1:0]             res_seq,
  output logic [POS_BITS-1:0]             res_horizon,

  output logic                            claim_valid,
  input  logic                            claim_ready,
  output logic [SLOT_BITS-1:0]            claim_slot,

  output logic                            results_done,
  output logic                            claims_done
);

  logic [BATCH_BITS-1:0] result_index;
  logic                  result_final;
  logic                  result_load;

  logic [BATCH_BITS-1:0] claim_index;
  logic                  claim_final;
  logic                  claim_pending;
  logic                  claim_step;
  logic                  claim_load;

  // ==========================================================================
  // Results
  // ==========================================================================

  // final once the last word leaves the stage
  assign result_final = complete[result_index[BATCH_BITS-1:2]];
  assign result_load  = (result_index != active_count) & result_final & (~res_valid | res_ready);
  assign results_done = result_index == active_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      result_index <= '0;
    end else begin
      res_valid <= result_load | (res_valid & ~res_ready);
      if (clear) begin
        result_index <= '0;
      end else if (result_load) begin
        result_index <= result_index + BATCH_BITS'(1);
      end
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (result_load) begin
      res_match   <= matched[result_index];
      res_slot    <= slot[result_index] & {SLOT_BITS{matched[result_index]}};
      res_seq     <= active_seq[result_index];
      res_horizon <= active_horizon[result_index];
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  // unmatched headers are stepped over
  assign claim_final   = complete[claim_index[BATCH_BITS-1:2]];
  assign claim_pending = (claim_index != active_count) & claim_final;
  assign claim_load    = claim_pending & matched[claim_index] & (~claim_valid | claim_ready);
  assign claim_step    = claim_load | (claim_pending & ~matched[claim_index]);
  assign claims_done   = (claim_index == active_count) & ~claim_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      claim_index <= '0;
    end else begin
      claim_valid <= claim_load | (claim_valid & ~claim_ready);
      if (clear) begin
        claim_index <= '0;
      end else if (claim_step) begin
        claim_index <= claim_index + BATCH_BITS'(1);
      end
    end
  end

  // claim register
  always_ff @(posedge clk) begin
    if (claim_load) begin
      claim_slot <= slot[claim_index];
    end
  end

endmodule
