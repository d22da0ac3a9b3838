// ============================================================================
// top_shift_tb.sv               Shift through every chain of the top
// ============================================================================

`timescale 1ps / 1ps

module top_shift_tb;

  localparam int CHAINS      = 36;
  localparam int MAX_SHIFTS  = 4096;
  localparam int CLK_HALF    = 444;
  localparam int TCK_HALF    = 10000;
  localparam int QUIET       = 8;
  localparam int DRIVE_AT    = 222;
  localparam int SAMPLE_AT   = 666;

  localparam logic [3:0] IR_SCAN_CFG = 4'h8;
  localparam logic [3:0] IR_STATUS   = 4'h9;

  reg               clk;
  reg               axil_clk;
  reg               rst_n;
  reg               axil_rst_n;
  reg               tap_tck;
  reg               tap_tms;
  reg               tap_tdi;
  reg               tap_trst_n;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire              tap_tdo;

  reg               pattern [0:CHAINS-1][0:MAX_SHIFTS-1];
  integer           length  [0:CHAINS-1];
  integer           invert  [0:CHAINS-1];
  integer           errors  [0:CHAINS-1];
  integer           unknown [0:CHAINS-1];
  integer           phase   [0:7];
  integer           shifts;
  integer           pattern_bits;
  integer           failures;
  integer           falling_low;
  integer           falling_high;
  reg [31:0]        random_state;
  reg [16:0]        scan_cfg;
  reg [15:0]        status;
  reg [1023:0]      path;
  string            phase_text;

  // Functional inputs are held at zero. The bank models are never enabled
  // while se is high.
  tme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_hdr_tvalid   (1'b0),
    .s_hdr_tdata    (128'd0),
    .s_ent_tvalid   (1'b0),
    .s_ent_tdata    (64'd0),
    .m_res_tready   (1'b0),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_rready  (1'b0),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_trst_n     (tap_trst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    clk      = 1'b0;
    axil_clk = 1'b0;
    forever #CLK_HALF clk = ~clk;
  end

  always @(posedge clk) axil_clk <= ~axil_clk;

  // --------------------------------------------------------------------------
  // TAP
  // --------------------------------------------------------------------------

  task tck_cycle(input reg tms, input reg tdi, output reg tdo);
    begin
      tap_tms = tms;
      tap_tdi = tdi;
      #TCK_HALF tap_tck = 1'b1;
      tdo = tap_tdo;
      #TCK_HALF tap_tck = 1'b0;
    end
  endtask

  task tap_instruction(input reg [3:0] code);
    reg unused;
    integer bit_index;
    begin
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
        tck_cycle(bit_index == 3, code[bit_index], unused);
      tck_cycle(1'b1, 1'b0, unused);
      tck_cycle(1'b0, 1'b0, unused);
    end
  endtask

  task tap_data(input integer width, input reg [31:0] value, output reg [31:0] captured);
    reg tdo;
    integer bit_index;
    begin
      captured = 32'd0;
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        tck_cycle(bit_index == width - 1, value[bit_index], tdo);
        captured[bit_index] = tdo;
      end
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    end
  endtask

  // --------------------------------------------------------------------------
  // Pattern, expected lengths and phase setting
  // --------------------------------------------------------------------------

  function automatic reg next_bit;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      next_bit = random_state[0];
    end
  endfunction

  task load_expectation;
    integer file;
    integer chain;
    integer shift;
    integer fields;
    integer index;
    begin
      if (!$value$plusargs("expect=%s", path)) $fatal(1, "FAIL: no +expect file");
      if (!$value$plusargs("phases=%s", phase_text)) $fatal(1, "FAIL: no +phases setting");
      if (!$value$plusargs("bits=%d", pattern_bits)) pattern_bits = 96;
      if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h2545_F491;
      fields = $sscanf(phase_text, "%d,%d,%d,%d,%d,%d,%d,%d", phase[0], phase[1], phase[2], phase[3],
                       phase[4], phase[5], phase[6], phase[7]);
      if (fields != 8) $fatal(1, "FAIL: +phases=%0s is not eight values", phase_text);
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "FAIL: cannot open %0s", path);
      shifts = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        fields = $fscanf(file, "%d %d %d\n", index, length[chain], invert[chain]);
        if (fields != 3 || index != chain)
          $fatal(1, "FAIL: %0s line %0d is not 'chain length inverting'", path, chain + 1);
        if (length[chain] + pattern_bits > shifts) shifts = length[chain] + pattern_bits;
        errors[chain]  = 0;
        unknown[chain] = 0;
      end
      $fclose(file);
      if (shifts > MAX_SHIFTS) $fatal(1, "FAIL: %0d shifts exceed the testbench's %0d", shifts, MAX_SHIFTS);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        for (shift = 0; shift < shifts; shift = shift + 1)
          pattern[chain][shift] = next_bit();

      scan_cfg = 17'd1;
      falling_low = 0;
      falling_high = 0;
      for (index = 0; index < 8; index = index + 1) begin
        scan_cfg[2*index+1 +: 2] = phase[index][1:0];
        if (index % 4 != 0 && phase[index] < phase[index-1]) begin
          if (index < 4) falling_low = falling_low + 1;
          else falling_high = falling_high + 1;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer chain;
  integer shift;
  reg [31:0] captured;

  initial begin
    rst_n      = 1'b0;
    axil_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_tck    = 1'b0;
    tap_tms    = 1'b1;
    tap_tdi    = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    failures   = 0;
    load_expectation;

    // resets, then the TAP to Run-Test/Idle
    repeat (40) @(posedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0, captured[0]);
    tck_cycle(1'b0, 1'b0, captured[0]);

    // scan mode and phases
    tap_instruction(IR_SCAN_CFG);
    tap_data(17, {15'd0, scan_cfg}, captured);
    if (captured[16:0] !== 17'h1_C9C8) begin
      $display("FAIL: SCAN_CFG read back %h before the update, reset value 1c9c8 expected", captured[16:0]);
      failures = 1;
    end
    tap_instruction(IR_STATUS);
    tap_data(16, 32'd0, captured);
    status = captured[15:0];
    $display("SCAN_CFG %h, STATUS %h", scan_cfg, status);
    if (status[0] !== 1'b1 || status[1] !== 1'b0 || status[4:3] !== falling_low[1:0] ||
        status[6:5] !== falling_high[1:0]) begin
      $display("FAIL: STATUS %h, expected scan_mode 1, se 0 and falling steps %0d and %0d",
               status, falling_low, falling_high);
      failures = 1;
    end

    // scan_en is registered at the first edge and se rises at the second.
    // The first gated edge comes one cycle after the quiet window, and it
    // belongs to phase 0.
    @(negedge clk);
    scan_en = 1'b1;
    repeat (2) @(posedge clk);
    repeat (QUIET + 1) @(posedge clk);

    // scan_in changes a quarter clk period after each phase-0 edge, while the
    // lockup latch of a phase-0 tile is open, and scan_out is sampled before
    // the next phase-0 edge, after the last tile of every phase has shifted.
    for (shift = 0; shift < shifts; shift = shift + 1) begin
      #DRIVE_AT;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][shift];
      repeat (3) @(posedge clk);
      #SAMPLE_AT;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (shift >= length[chain]) check(chain, shift);
      @(posedge clk);
    end
    report;
    $finish;
  end

  task check(input integer chain, input integer shift);
    reg expected;
    begin
      expected = pattern[chain][shift - length[chain]] ^ invert[chain][0];
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
        unknown[chain] = unknown[chain] + 1;
      end else if (scan_out[chain] !== expected) begin
        if (errors[chain] < 3)
          $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain], expected);
        errors[chain] = errors[chain] + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task report;
    integer failed;
    begin
      failed = 0;
      $display("chain  length  inverting  compared  mismatches  unknown");
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        $display("%-5d  %6d  %9s  %8d  %10d  %7d", chain, length[chain], invert[chain] ? "yes" : "no",
                 shifts - length[chain], errors[chain], unknown[chain]);
        if (errors[chain] != 0 || unknown[chain] != 0) failed = failed + 1;
      end
      if (failed == 0 && failures == 0)
        $display("shift simulation PASS: %0d chains, %0d shifts, phases %0s", CHAINS, shifts, phase_text);
      else
        $display("shift simulation FAIL: %0d of %0d chains, phases %0s", failed, CHAINS, phase_text);
    end
  endtask

endmodule
