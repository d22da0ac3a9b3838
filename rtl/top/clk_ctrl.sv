// ============================================================================
// clk_ctrl.sv                   Scan enable, shift phases and clock gates
// ============================================================================

module clk_ctrl
  import tme_pkg::*;
(
  input  logic             clk,
  input  logic             axil_clk,
  input  logic             rst_n,
  input  logic             switch_rst_n,

  input  logic             scan_en,
  input  logic [16:0]      scan_cfg,
  output logic             scan_mode,
  output logic             se,

  output logic             top_clk,
  output logic [TILES-1:0] tile_clk,
  output logic             axil_domain_clk
);

  localparam int          QUIET_CYCLES = 8;
  localparam logic [2:0]  QUIET_LAST   = 3'(QUIET_CYCLES - 1);

  logic [16:0]             cfg_sync;
  logic [TILES-1:0][1:0]   phase_setting;
  logic [TILES-1:0][1:0]   tile_phase;

  logic                    scan_en_sampled;
  logic                    se_next;
  logic                    se_change;
  logic                    quiet_next;
  logic [2:0]              quiet_count;
  logic [1:0]              phase;
  logic [1:0]              phase_next;

  logic                    top_enable;
  logic [TILES-1:0]        tile_enable;
  logic                    axil_switched;
  logic [QUIET_CYCLES-1:0] se_history;

  // ==========================================================================
  // Scan configuration from the TAP
  // ==========================================================================

  tme_sync #(
    .WIDTH (17)
  ) u_cfg_sync (
    .clk      (clk),
    .async_in (scan_cfg),
    .sync_out (cfg_sync)
  );

  assign scan_mode = cfg_sync[0];

  for (genvar t = 0; t < TILES; t++) begin : g_phase
    assign phase_setting[t] = cfg_sync[2*t+2 -: 2];
  end

  // Phases are taken only outside shift. A setting written during shift
  // waits for the next entry into shift, so the gates never change phase
  // while chains are shifting.
  always_ff @(posedge clk) begin
    if (!se) begin
      tile_phase <= phase_setting;
    end
  end

  // ==========================================================================
  // Scan enable and quiet window
  // ==========================================================================

  // Registered at the port, so that its 445 ps budget is not spent in the
  // quiet-window logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_en_sampled <= 1'b0;
    end else begin
      scan_en_sampled <= scan_en;
    end
  end

  assign se_next    = scan_en_sampled & scan_mode;
  assign se_change  = se_next ^ se;
  assign quiet_next = se_change | (quiet_count != 3'd0);

  // Phase 3 is held through the window so that shift restarts at phase 0.
  assign phase_next = quiet_next ? 2'd3 : phase + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se          <= 1'b0;
      quiet_count <= 3'd0;
      phase       <= 2'd3;
    end else begin
      se    <= se_next;
      phase <= phase_next;
      if (se_change) begin
        quiet_count <= QUIET_LAST;
      end else if (quiet_count != 3'd0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // Enables are registered on the same edge as se, so the first gated edge
  // after a change of se comes nine cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_enable  <= 1'b1;
      tile_enable <= '1;
    end else begin
      top_enable <= ~quiet_next & (~se_next | (phase_next == 2'd0));
      for (int t = 0; t < TILES; t++) begin
        tile_enable[t] <= ~quiet_next & (~se_next | (phase_next == tile_phase[t]));
      end
    end
  end

  // Quiet window check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_history <= '0;
    end else begin
      se_history <= {se_history[QUIET_CYCLES-2:0], se};
    end
  end

  // The flag is cleared at the start of simulation and dropped by synthesis
  // with the assertion. Random start states hold before the first reset
  // edge, so the check waits for one.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      quiet_window: assert (!(top_enable || (|tile_enable)) || (se_history == {QUIET_CYCLES{se}}));
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  tme_clk_gate u_top_gate (
    .clk       (clk),
    .enable    (top_enable),
    .test_en   (1'b0),
    .gated_clk (top_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile_gate
    tme_clk_gate u_gate (
      .clk       (clk),
      .enable    (tile_enable[t]),
      .test_en   (1'b0),
      .gated_clk (tile_clk[t])
    );
  end

  // ==========================================================================
  // AXI4-Lite domain clock
  // ==========================================================================

  // The switch changes over inside the quiet window. Its output is gated
  // with the top enable, so in shift the register domain gets exactly the
  // phase-0 shift clock and in the window it stays low.
  //
  // The switch takes the rst_n port through its own synchronizer on the
  // ungated axil_clk rather than core_rst_n, whose register sits on the
  // delayed root-domain clock. From any start state it then selects axil_clk
  // from the fifth rising clk edge after rst_n falls at the latest, in time
  // for the register domain's reset.
  tme_clk_switch u_axil_switch (
    .clk_a    (axil_clk),
    .clk_b    (clk),
    .rst_n    (switch_rst_n),
    .select_b (se),
    .clk_out  (axil_switched)
  );

  tme_clk_gate u_axil_gate (
    .clk       (axil_switched),
    .enable    (top_enable),
    .test_en   (1'b0),
    .gated_clk (axil_domain_clk)
  );

endmodule
