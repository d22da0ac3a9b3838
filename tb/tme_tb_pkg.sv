// ============================================================================
// tme_tb_pkg.sv                 Testbench constants, beats and matching rule
// ============================================================================

package tme_tb_pkg;

  // ==========================================================================
  // Engine sizes
  // ==========================================================================

  localparam int TILES       = 8;
  localparam int SLOTS       = 1024;
  localparam int POS_RANGE   = 4096;
  localparam int SCAN_CHAINS = 36;

  // ==========================================================================
  // Reserved key values
  // ==========================================================================

  localparam logic [15:0] EMPTY_CONTEXT = 16'hFFFF;
  localparam logic [15:0] ANY_SOURCE    = 16'hFFFF;
  localparam logic [31:0] ANY_TAG       = 32'hFFFF_FFFF;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_CONTROL         = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_ERROR           = 12'h010;
  localparam logic [11:0] REG_WITHDRAW        = 12'h020;
  localparam logic [11:0] REG_WITHDRAW_STATUS = 12'h024;
  localparam logic [11:0] REG_TILE_FREE       = 12'h040;
  localparam logic [11:0] REG_TILE_POS        = 12'h060;
  localparam logic [11:0] REG_HDR_COUNT       = 12'h080;
  localparam logic [11:0] REG_RES_COUNT       = 12'h084;
  localparam logic [11:0] REG_MATCH_COUNT     = 12'h088;
  localparam logic [11:0] REG_ENT_COUNT       = 12'h08C;
  localparam logic [11:0] REG_DROP_COUNT      = 12'h090;
  localparam logic [11:0] REG_REFUSE_COUNT    = 12'h094;

  localparam logic [31:0] ID_VALUE            = 32'h544D_4501;

  localparam logic [1:0]  RESP_OKAY           = 2'd0;
  localparam logic [1:0]  RESP_SLVERR         = 2'd2;

  // ==========================================================================
  // TAP instructions and data registers
  // ==========================================================================

  localparam logic [3:0]  IR_IDCODE           = 4'h1;
  localparam logic [3:0]  IR_SCAN_CFG         = 4'h8;
  localparam logic [3:0]  IR_STATUS           = 4'h9;
  localparam logic [3:0]  IR_BYPASS           = 4'hF;
  localparam logic [3:0]  IR_CAPTURE          = 4'b0101;

  localparam logic [31:0] IDCODE_VALUE        = 32'h17E0_0001;
  localparam int          SCAN_CFG_BITS       = 17;
  localparam logic [16:0] SCAN_CFG_RESET      = 17'h1_C9C8;
  localparam int          TAP_STATUS_BITS     = 16;

  // TAP controller states
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // ==========================================================================
  // Keys and beats
  // ==========================================================================

  function automatic logic [63:0] make_key(logic [15:0] context_value, logic [15:0] source, logic [31:0] tag);
    return {context_value, source, tag};
  endfunction

  function automatic logic [127:0] make_header(logic [63:0] key, logic [31:0] seq, logic [31:0] reserved);
    return {reserved, seq, key};
  endfunction

  function automatic int key_tile(logic [63:0] key);
    return int'(key[50:48]);
  endfunction

  function automatic logic [63:0] make_result(logic matched, int tile, int slot, int horizon, logic [31:0] seq);
    logic [63:0] beat;
    beat        = '0;
    beat[63]    = matched;
    beat[59:48] = horizon[11:0];
    beat[44:42] = tile[2:0];
    beat[41:32] = matched ? slot[9:0] : 10'd0;
    beat[31:0]  = seq;
    return beat;
  endfunction

  function automatic logic key_matches(logic [63:0] entry, logic [63:0] header);
    logic context_equal;
    logic source_equal;
    logic tag_equal;
    context_equal = (entry[63:48] == header[63:48]) && (entry[63:48] != EMPTY_CONTEXT);
    source_equal  = (entry[47:32] == ANY_SOURCE) || (entry[47:32] == header[47:32]);
    tag_equal     = (entry[31:0] == ANY_TAG) || (entry[31:0] == header[31:0]);
    return context_equal && source_equal && tag_equal;
  endfunction

  // ==========================================================================
  // TAP data register fields
  // ==========================================================================

  function automatic logic [16:0] make_scan_cfg(logic scan_mode, logic [15:0] phases);
    return {phases, scan_mode};
  endfunction

  // Phases are packed two bits per tile, tile 0 in bits 1:0.
  function automatic int falling_steps(logic [15:0] phases, int first_tile);
    int steps;
    steps = 0;
    for (int t = first_tile; t < first_tile + 3; t++) begin
      if (phases[2*(t+1) +: 2] < phases[2*t +: 2]) steps++;
    end
    return steps;
  endfunction

  function automatic logic rises_strictly(logic [15:0] phases);
    logic rising;
    rising = 1'b1;
    for (int t = 0; t < 3; t++) begin
      if (phases[2*(t+1) +: 2] <= phases[2*t +: 2]) rising = 1'b0;
      if (phases[2*(t+5) +: 2] <= phases[2*(t+4) +: 2]) rising = 1'b0;
    end
    return rising;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

endpackage
