// ============================================================================
// tme_pkg.sv                    Engine sizes and reserved key values
// ============================================================================

package tme_pkg;

  // Each level reads only part of the package, so unused names are expected.
  /* verilator lint_off UNUSEDPARAM */

  // ==========================================================================
  // Engine sizes
  // ==========================================================================

  localparam int TILES         = 8;
  localparam int BATCH         = 24;
  localparam int STAGES        = BATCH / 4;
  localparam int STAGE_HEADERS = 4;
  localparam int SLOTS         = 1024;
  localparam int WORDS         = 256;
  localparam int POS_BITS      = 12;
  localparam int TILE_CHAINS   = 16;
  localparam int TOP_CHAINS    = 4;
  localparam int SCAN_CHAINS   = 32 + TOP_CHAINS;

  // ==========================================================================
  // Field widths
  // ==========================================================================

  localparam int LANES         = 4;
  localparam int KEY_BITS      = 64;
  localparam int SEQ_BITS      = 32;
  localparam int SLOT_BITS     = 10;
  localparam int WORD_BITS     = LANES * KEY_BITS;
  localparam int BATCH_BITS    = $clog2(BATCH + 1);

  // ==========================================================================
  // Reserved key values
  // ==========================================================================

  localparam logic [15:0] EMPTY_CONTEXT = 16'hFFFF;
  localparam logic [15:0] ANY_SOURCE    = 16'hFFFF;
  localparam logic [31:0] ANY_TAG       = 32'hFFFF_FFFF;

  /* verilator lint_on UNUSEDPARAM */

endpackage
