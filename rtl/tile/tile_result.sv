// ============================================================================
// tile_result.sv                Result store, results and claims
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
  output logic                            ent_last_ready,

  output logic                            claim_valid,
  input  logic                            claim_ready,
  output logic [SLOT_BITS-1:0]            claim_slot,

  output logic                            batch_stored,
  output logic                            claims_done
);

  // Under full load the store drains a batch in at most 192 cycles, inside a
  // 256-word scan, so holding the final read costs no throughput.
  localparam int LAST_READ_RESULTS = 10;

  logic                            batch_waiting;
  logic                            store_open;
  logic [BATCH_BITS-1:0]           store_count;
  logic [STAGES-1:0]               stage_loaded;
  logic [STAGES-1:0]               stage_load;
  logic [BATCH-1:0]                store_match;
  logic [BATCH-1:0][SLOT_BITS-1:0] store_slot;
  logic [BATCH-1:0][SEQ_BITS-1:0]  store_seq;
  logic [BATCH-1:0][POS_BITS-1:0]  store_horizon;

  logic [BATCH_BITS-1:0]           result_index;
  logic                            result_final;
  logic                            result_load;
  logic                            waiting_next;
  logic                            result_stalled;
  logic [BATCH_BITS-1:0]           unsent;
  logic [BATCH_BITS-1:0]           unsent_next;

  logic [BATCH_BITS-1:0]           claim_index;
  logic                            claim_final;
  logic                            claim_pending;
  logic                            claim_step;
  logic                            claim_load;

  // ==========================================================================
  // Result store
  // ==========================================================================

  // A new batch takes the store only after the previous batch's last result
  // has left it, so the active batch can scan while those results drain.
  assign store_open   = batch_waiting & (result_index == store_count);
  assign batch_stored = ~batch_waiting & (&stage_loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_waiting <= 1'b0;
      store_count   <= '0;
      stage_loaded  <= '0;
    end else if (clear) begin
      batch_waiting <= 1'b1;
    end else if (store_open) begin
      batch_waiting <= 1'b0;
      store_count   <= active_count;
      stage_loaded  <= '0;
    end else begin
      stage_loaded  <= stage_loaded | stage_load;
    end
  end

  // stage copy once final
  for (genvar s = 0; s < STAGES; s++) begin : store_stage
    assign stage_load[s] = complete[s] & ~stage_loaded[s] & ~batch_waiting;

    for (genvar i = STAGE_HEADERS * s; i < STAGE_HEADERS * (s + 1); i++) begin : store_entry
      always_ff @(posedge clk) begin
        if (stage_load[s]) begin
          store_match[i]   <= matched[i];
          store_slot[i]    <= slot[i];
          store_seq[i]     <= active_seq[i];
          store_horizon[i] <= active_horizon[i];
        end
      end
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  assign result_final = stage_loaded[result_index[BATCH_BITS-1:2]];
  assign result_load  = (result_index != store_count) & result_final & (~res_valid | res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      result_index <= '0;
    end else begin
      res_valid <= result_load | (res_valid & ~res_ready);
      if (store_open) begin
        result_index <= '0;
      end else if (result_load) begin
        result_index <= result_index + BATCH_BITS'(1);
      end
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (result_load) begin
      res_match   <= store_match[result_index];
      res_slot    <= store_slot[result_index] & {SLOT_BITS{store_match[result_index]}};
      res_seq     <= store_seq[result_index];
      res_horizon <= store_horizon[result_index];
    end
  end

  // ==========================================================================
  // Final read hold
  // ==========================================================================

  // The bank controller holds a scan's final read while more than
  // LAST_READ_RESULTS results of the previous batch have not left, because
  // the scanned batch enters the store only behind them. A batch that
  // already owns the store never holds its own scan.
  //
  // The hold ends while a result waits on a low res_ready. The first-result
  // bound does not apply then, and a scan held through a stopped result
  // stream would keep every withdraw of the tile off.
  assign result_stalled = res_valid & ~res_ready;
  assign waiting_next   = clear | (batch_waiting & ~store_open);
  assign unsent_next  = unsent
                        + (store_open ? active_count : BATCH_BITS'(0))
                        - BATCH_BITS'(res_valid & res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent         <= '0;
      ent_last_ready <= 1'b0;
    end else begin
      unsent         <= unsent_next;
      ent_last_ready <= ~waiting_next | (unsent_next <= BATCH_BITS'(LAST_READ_RESULTS))
                        | result_stalled;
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
