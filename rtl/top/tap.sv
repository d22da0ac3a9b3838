// ============================================================================
// tap.sv                        IEEE 1149.1 TAP and scan test data registers
// ============================================================================

// SCAN_CFG and STATUS follow the hub-less form of the IEEE P1687 (IJTAG)
// ETS'06 Embedded Tutorial, slide 34: each register is a TAP data register
// of its own, with its own shift stage beside an update or capture stage.
module tap #(
  parameter logic [10:0] MANUFACTURER = 11'h000
) (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,

  output logic [16:0] scan_cfg,

  input  logic        core_scan_mode,
  input  logic        core_se,
  input  logic        core_in_reset
);

  // ==========================================================================
  // Controller states and instructions
  // ==========================================================================

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IDCODE           = 4'h1;
  localparam logic [3:0] SCAN_CFG         = 4'h8;
  localparam logic [3:0] STATUS           = 4'h9;

  localparam logic [31:0] IDCODE_VALUE    = {4'h1, 16'h7E00, MANUFACTURER, 1'b1};
  localparam logic [16:0] SCAN_CFG_RESET  = 17'h1_C9C8;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;

  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic [16:0] cfg_shift;
  logic [15:0] status_shift;
  logic        dr_out;

  logic [2:0]  core_sync;
  logic [7:0]  status_value;
  logic [7:0][1:0] phase;
  logic [5:0]  rising;
  logic [5:0]  falling;
  logic [1:0]  falling_low;
  logic [1:0]  falling_high;

  // ==========================================================================
  // Controller
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // ==========================================================================
  // Status fields
  // ==========================================================================

  tme_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (tck),
    .async_in ({core_in_reset, core_se, core_scan_mode}),
    .sync_out (core_sync)
  );

  for (genvar t = 0; t < 8; t++) begin : g_phase
    assign phase[t] = scan_cfg[2*t+2 -: 2];
  end

  // Steps along tiles 0 to 3 and along tiles 4 to 7
  for (genvar s = 0; s < 3; s++) begin : g_step
    assign rising[s]    = phase[s+1] > phase[s];
    assign rising[s+3]  = phase[s+5] > phase[s+4];
    assign falling[s]   = phase[s+1] < phase[s];
    assign falling[s+3] = phase[s+5] < phase[s+4];
  end

  assign falling_low  = 2'(falling[0]) + 2'(falling[1]) + 2'(falling[2]);
  assign falling_high = 2'(falling[3]) + 2'(falling[4]) + 2'(falling[5]);

  assign status_value = {core_sync[2], falling_high, falling_low, ~(&rising), core_sync[1:0]};

  // ==========================================================================
  // Data registers
  // ==========================================================================

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      cfg_shift    <= scan_cfg;
      status_shift <= {8'h00, status_value};
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:   idcode_shift <= {tdi, idcode_shift[31:1]};
        SCAN_CFG: cfg_shift    <= {tdi, cfg_shift[16:1]};
        STATUS:   status_shift <= {tdi, status_shift[15:1]};
        default:  bypass_shift <= tdi;
      endcase
    end
  end

  // The update stage also returns to its reset value in Test-Logic-Reset, so
  // that five TMS ones always bring the engine back to functional mode.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_cfg <= SCAN_CFG_RESET;
    end else if (state == TEST_LOGIC_RESET) begin
      scan_cfg <= SCAN_CFG_RESET;
    end else if ((state == UPDATE_DR) && (instruction == SCAN_CFG)) begin
      scan_cfg <= cfg_shift;
    end
  end

  // ==========================================================================
  // Test data output
  // ==========================================================================

  always_comb begin
    case (instruction)
      IDCODE:   dr_out = idcode_shift[0];
      SCAN_CFG: dr_out = cfg_shift[0];
      STATUS:   dr_out = status_shift[0];
      default:  dr_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : ((state == SHIFT_DR) & dr_out);
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
