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

  logic [TILES-1:0]       mask;
  logic [TILES-1:0]       upper;
  logic                   upper_found;
  logic [TILES-1:0]       upper_grant;
  logic [TILES-1:0]       valid_grant;
  logic [TILES-1:0]       grant;
  logic [TILES-1:0]       above;
  logic [TILES-1:0]       held_grant;
  logic                   found;
  logic [2:0]             winner;
  logic [2:0]             selected;
  logic                   load;
  logic                   room;
  logic                   room_now;
  logic                   room_after_load;
  logic                   buffer_open;
  logic [63:0]            beat;
  logic [2:0]             buffer_count;
  logic [2:0]             count_next;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // The arbiter picks the tile for the next cycle, and res_ready comes
  // straight from its register, because the tile samples ready early in the
  // cycle. While no tile requests, ready stays with the last winner, so a
  // tile that keeps sending or starts again after a pause loses no cycle.
  //
  // The round robin is kept as a mask of the tiles after the last winner.
  // The lowest request inside the mask wins, else the lowest request of all,
  // so the late tile valids pass no rotation or adder. Both picks, and the
  // mask each would leave, are formed side by side, and whether the mask
  // holds a request selects between them, so a tile valid passes one
  // priority pick and one select on its way to mask, grant and ready.
  assign found       = |res_valid;
  assign upper       = res_valid & mask;
  assign upper_found = |upper;

  always_comb begin
    upper_grant = '0;
    valid_grant = '0;
    for (int i = TILES - 1; i >= 0; i--) begin
      if (upper[i]) begin
        upper_grant = TILES'(1) << i;
      end
      if (res_valid[i]) begin
        valid_grant = TILES'(1) << i;
      end
    end
  end

  assign grant = upper_found ? upper_grant : valid_grant;

  always_comb begin
    winner = 3'd0;
    for (int i = 0; i < TILES; i++) begin
      if (grant[i]) begin
        winner = 3'(i);
      end
    end
  end

  // A tile lies above the winner when a request of the picked set lies
  // below it.
  for (genvar i = 0; i < TILES; i++) begin : g_above
    if (i == 0) begin : g_first
      assign above[i] = 1'b0;
    end else begin : g_rest
      assign above[i] = upper_found ? |upper[i-1:0] : |res_valid[i-1:0];
    end
  end

  // The buffer must have room for a beat in the next cycle. Its bound leaves
  // out the beat that leaves in this cycle, so the late m_res_tready reaches
  // neither ready nor the arbiter, and four entries keep one beat a cycle.
  // Both bounds, count < 4 and count + 1 < 4, are registers that follow the
  // buffer's count, and the late load only selects between them. Formed from
  // the count register in the same cycle, the two bounds were merged by
  // synthesis into one comparison of count plus load, whose carry put an
  // XOR2 and two more levels behind every tile valid (run 16, -120.4 ps at
  // u_res_merge.mask[6]).
  assign load        = |(res_valid & res_ready);
  assign count_next  = buffer_count + 3'(load) - 3'(m_res_tvalid & m_res_tready);
  assign room        = load ? room_after_load : room_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_now        <= 1'b1;
      room_after_load <= 1'b1;
    end else begin
      room_now        <= count_next < 3'd4;
      room_after_load <= (count_next + 3'd1) < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask        <= '1;
      selected    <= 3'd0;
      held_grant  <= TILES'(1);
      res_ready   <= '0;
      buffer_open <= 1'b0;
    end else begin
      if (found && room) begin
        mask       <= above;
        selected   <= winner;
        held_grant <= grant;
      end
      res_ready   <= room ? (found ? grant : held_grant) : '0;
      buffer_open <= room;
    end
  end

  // ==========================================================================
  // Result beat
  // ==========================================================================

  always_comb begin
    beat        = 64'h0;
    beat[31:0]  = res_seq[selected];
    beat[41:32] = res_match[selected] ? res_slot[selected] : '0;
    beat[44:42] = selected;
    beat[59:48] = res_horizon[selected];
    beat[63]    = res_match[selected];
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // The free entry is written in every cycle in which a tile may be ready,
  // and only the pointers follow load, because the tile valids arrive too
  // late for the entry gates. buffer_open is high exactly while res_ready
  // holds a tile, and the entry at the write pointer is then free.
  tme_queue #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (se),
    .write      (buffer_open),
    .push       (load),
    .push_data  (beat),
    .pop        (m_res_tvalid & m_res_tready),
    .head       (m_res_tdata),
    .count      (buffer_count)
  );

  // Valid is cut in the cycle that the reset first reaches this unit, since
  // the buffer is cleared at the next edge.
  assign m_res_tvalid = (buffer_count != 3'd0) & rst_n;
  assign res_sent     = m_res_tvalid & m_res_tready;
  assign res_matched  = res_sent & m_res_tdata[63];

endmodule
