// ============================================================================
// tme_tb.sv                     Self-checking testbench of tme_top
// ============================================================================

`timescale 1ns/1ps

module tme_tb;

  import tme_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  int     seed;
  real    period_ns;
  int     period_ps;
  int     high_ps;
  int     low_ps;
  int     drive_ps;
  int     sample_ps;
  longint watchdog_cycles;
  int     error_count;
  longint cycle;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                   clk;
  logic                   rst_n;
  logic                   axil_clk;
  logic                   axil_rst_n;

  logic                   s_hdr_tvalid;
  logic                   s_hdr_tready;
  logic [127:0]           s_hdr_tdata;
  logic                   s_ent_tvalid;
  logic                   s_ent_tready;
  logic [63:0]            s_ent_tdata;
  logic                   m_res_tvalid;
  logic                   m_res_tready;
  logic [63:0]            m_res_tdata;

  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [11:0]            s_axil_awaddr;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [11:0]            s_axil_araddr;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;

  logic                   tap_tck;
  logic                   tap_tms;
  logic                   tap_tdi;
  logic                   tap_tdo;
  logic                   tap_tdo_en;
  logic                   tap_trst_n;

  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  tme_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_hdr_tvalid   (s_hdr_tvalid),
    .s_hdr_tready   (s_hdr_tready),
    .s_hdr_tdata    (s_hdr_tdata),
    .s_ent_tvalid   (s_ent_tvalid),
    .s_ent_tready   (s_ent_tready),
    .s_ent_tdata    (s_ent_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tdata    (m_res_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .tap_tdo_en     (tap_tdo_en),
    .tap_trst_n     (tap_trst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
    if (error_count == 40) begin
      $display("ERROR %s: further errors are counted but not printed", test_name);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_run();
    note($sformatf("%0d headers, %0d entries, %0d results, %0d of them matched", headers_total, entries_total, results_total, matched_total));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The core clock edge and the AXI4-Lite edge fall in one time step, so
  // both domains see one common rising edge every second core cycle.
  task automatic run_core_clock();
    forever begin
      #(low_ps * 1ps);
      cycle    = cycle + 1;
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      if (axil_clk) axil_reset_edges = axil_rst_n ? 0 : axil_reset_edges + 1;
      #(high_ps * 1ps);
      clk      = 1'b0;
    end
  endtask

  // TCK is 20 ns with a 7.3 ns offset, so its edges drift against clk.
  task automatic run_test_clock();
    #(7.3ns);
    forever begin
      tap_tck = 1'b1;
      #(10ns);
      tap_tck = 1'b0;
      #(10ns);
    end
  endtask

  // Inputs change shortly after the core edge and outputs are read before
  // the falling edge, so no sample races an edge, in RTL or in netlists.
  task automatic wait_drive();
    @(posedge clk);
    #(drive_ps * 1ps);
  endtask

  task automatic wait_sample();
    @(posedge clk);
    #(sample_ps * 1ps);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) wait_drive();
  endtask

  task automatic wait_until_cycle(longint target);
    while (cycle < target) wait_drive();
  endtask

  task automatic axil_wait_drive();
    wait_drive();
    while (!axil_clk) wait_drive();
  endtask

  task automatic axil_wait_sample();
    wait_sample();
    while (axil_clk) wait_sample();
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  logic [63:0] random_state [4];

  localparam int RANDOM_TEST    = 0;
  localparam int RANDOM_HEADER  = 1;
  localparam int RANDOM_ENTRY   = 2;
  localparam int RANDOM_READY   = 3;

  function automatic int unsigned random_next(int stream);
    random_state[stream] = xorshift(random_state[stream]);
    return random_state[stream][47:16];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  function automatic logic random_chance(int stream, int percent);
    return random_below(stream, 100) < percent;
  endfunction

  // ==========================================================================
  // Reference list model
  // ==========================================================================

  localparam byte SLOT_NONE      = 0;
  localparam byte SLOT_LIVE      = 1;
  localparam byte SLOT_CLAIMED   = 2;
  localparam byte SLOT_WITHDRAWN = 3;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  logic [63:0] model_key        [TILES][POS_RANGE];
  byte         model_state      [TILES][POS_RANGE];
  longint      model_hole_cycle [TILES][POS_RANGE];
  int          model_posted     [TILES];
  int          model_head       [TILES];
  int          model_settled    [TILES];
  int          model_matches    [TILES];
  logic [63:0] expected_q       [TILES][$];
  int          expected_pos_q   [TILES][$];

  logic [31:0] model_hdr_count;
  logic [31:0] model_res_count;
  logic [31:0] model_match_count;
  logic [31:0] model_ent_count;
  logic [31:0] model_drop_count;
  logic [31:0] model_refuse_count;
  logic [15:0] model_error;
  logic        withdraw_expected_q [$];
  logic        model_withdraw_done;
  logic        model_withdraw_live;

  int          settle_cycles;

  function automatic void model_clear();
    for (int t = 0; t < TILES; t++) begin
      for (int p = 0; p < POS_RANGE; p++) begin
        model_state[t][p]      = SLOT_NONE;
        model_hole_cycle[t][p] = NEVER;
        model_key[t][p]        = '1;
      end
      model_posted[t]  = 0;
      model_head[t]    = 0;
      model_settled[t] = 0;
      model_matches[t] = 0;
      expected_q[t].delete();
      expected_pos_q[t].delete();
    end
    model_hdr_count    = 0;
    model_res_count    = 0;
    model_match_count  = 0;
    model_ent_count    = 0;
    model_drop_count   = 0;
    model_refuse_count = 0;
    model_error        = 0;
    withdraw_expected_q.delete();
    model_withdraw_done = 1'b0;
    model_withdraw_live = 1'b0;
  endfunction

  function automatic void model_clear_counters();
    model_hdr_count    = 0;
    model_res_count    = 0;
    model_match_count  = 0;
    model_ent_count    = 0;
    model_drop_count   = 0;
    model_refuse_count = 0;
  endfunction

  function automatic logic model_is_hole(int tile, int position, logic settled_only);
    int index;
    index = position % POS_RANGE;
    if (model_state[tile][index] != SLOT_CLAIMED && model_state[tile][index] != SLOT_WITHDRAWN) return 1'b0;
    if (!settled_only) return 1'b1;
    return model_hole_cycle[tile][index] != NEVER && model_hole_cycle[tile][index] + settle_cycles <= cycle;
  endfunction

  // The head leaves a word only when the word is full and all four lanes
  // are holes, so it never passes the tail's word.
  function automatic void model_advance(int tile);
    logic empty;
    forever begin
      if (model_posted[tile] - model_head[tile] < 4) break;
      empty = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!model_is_hole(tile, model_head[tile] + lane, 1'b0)) empty = 1'b0;
      end
      if (!empty) break;
      model_head[tile] += 4;
    end
    forever begin
      if (model_posted[tile] - model_settled[tile] < 4) break;
      empty = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!model_is_hole(tile, model_settled[tile] + lane, 1'b1)) empty = 1'b0;
      end
      if (!empty) break;
      model_settled[tile] += 4;
    end
  endfunction

  function automatic int model_free(int tile);
    return SLOTS - (model_posted[tile] - model_head[tile]);
  endfunction

  // Free slots that the design must already show, because every hole
  // behind them was made at least settle_cycles ago.
  function automatic int model_settled_free(int tile);
    return SLOTS - (model_posted[tile] - model_settled[tile]);
  endfunction

  function automatic int model_words(int tile, int horizon_total);
    if (horizon_total <= model_head[tile]) return 1;
    return (horizon_total - 1) / 4 - model_head[tile] / 4 + 1;
  endfunction

  function automatic void model_post_entry(logic [63:0] key);
    int tile;
    int index;
    tile = key_tile(key);
    if (key[63:48] == EMPTY_CONTEXT) begin
      model_drop_count++;
      model_error[0] = 1'b1;
      return;
    end
    // A refusal holds the tile's ERROR bit, and the tile refuses every
    // entry until software clears that bit.
    if (model_error[8 + tile] || model_free(tile) <= 0) begin
      model_refuse_count++;
      model_error[1] = 1'b1;
      model_error[8 + tile] = 1'b1;
      return;
    end
    index = model_posted[tile] % POS_RANGE;
    model_key[tile][index]        = key;
    model_state[tile][index]      = SLOT_LIVE;
    model_hole_cycle[tile][index] = NEVER;
    model_posted[tile]++;
    model_ent_count++;
  endfunction

  // Returns the expected result and reserves the claimed entry at once,
  // which is exact because headers of a tile are resolved in handshake order.
  function automatic logic [63:0] model_accept_header(logic [127:0] beat, output int claimed, output int horizon_total);
    logic [63:0] key;
    int          tile;
    int          index;
    key           = beat[63:0];
    tile          = key_tile(key);
    claimed       = -1;
    horizon_total = model_posted[tile];
    model_hdr_count++;
    if (key[63:48] == EMPTY_CONTEXT) begin
      model_error[2] = 1'b1;
    end else begin
      for (int position = model_head[tile]; position < model_posted[tile]; position++) begin
        index = position % POS_RANGE;
        if (model_state[tile][index] == SLOT_LIVE && key_matches(model_key[tile][index], key)) begin
          claimed = position;
          model_state[tile][index] = SLOT_CLAIMED;
          break;
        end
      end
    end
    expected_q[tile].push_back(make_result(claimed >= 0, tile, claimed % SLOTS, horizon_total % POS_RANGE, beat[95:64]));
    expected_pos_q[tile].push_back(claimed);
    return expected_q[tile][$];
  endfunction

  function automatic logic model_withdraw(int tile, int slot);
    int position;
    int index;
    position = model_head[tile] + ((slot - model_head[tile] % SLOTS + SLOTS) % SLOTS);
    if (position >= model_posted[tile]) return 1'b0;
    index = position % POS_RANGE;
    if (model_state[tile][index] != SLOT_LIVE) return 1'b0;
    model_state[tile][index]      = SLOT_WITHDRAWN;
    model_hole_cycle[tile][index] = cycle;
    return 1'b1;
  endfunction

  function automatic int pending_results();
    int total;
    total = 0;
    for (int t = 0; t < TILES; t++) total += expected_q[t].size();
    return total;
  endfunction

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    int           gap;
    longint       at_cycle;
    logic         timed;
    logic         strict;
  } stream_item_t;

  stream_item_t header_queue [$];
  stream_item_t entry_queue  [$];
  logic         header_busy;
  logic         entry_busy;
  logic         header_taken;
  logic         entry_taken;
  logic         header_strict;
  logic         entry_strict;
  int           header_idle;
  int           entry_idle;
  longint       header_accept_cycle;
  longint       entry_accept_cycle;
  logic         idle_garbage;
  logic         stream_pause;
  logic         ready_pause;

  localparam int READY_ALWAYS  = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_NEVER   = 2;
  localparam int READY_COUNTED = 3;

  int           ready_mode;
  int           ready_percent;
  int           ready_stall;
  int           ready_budget;

  function automatic stream_item_t plain_item(logic [127:0] data, int gap);
    stream_item_t item;
    item.data     = data;
    item.gap      = gap;
    item.at_cycle = 0;
    item.timed    = 1'b0;
    item.strict   = 1'b0;
    return item;
  endfunction

  function automatic stream_item_t timed_item(logic [127:0] data, longint at, logic strict);
    stream_item_t item;
    item.data     = data;
    item.gap      = 0;
    item.at_cycle = at;
    item.timed    = 1'b1;
    item.strict   = strict;
    return item;
  endfunction

  function automatic logic item_ready(stream_item_t item, int idle);
    if (item.timed) return cycle >= item.at_cycle;
    return idle >= item.gap;
  endfunction

  task automatic run_header_driver();
    stream_item_t item;
    forever begin
      wait_drive();
      if (header_busy && header_taken) begin
        header_busy = 1'b0;
        header_idle = 0;
      end
      if (!header_busy && !stream_pause && header_queue.size() > 0 && item_ready(header_queue[0], header_idle)) begin
        item = header_queue.pop_front();
        if (item.timed && item.strict && cycle != item.at_cycle) begin
          fail($sformatf("header offered at cycle %0d, not at %0d", cycle, item.at_cycle));
        end
        s_hdr_tvalid  = 1'b1;
        s_hdr_tdata   = item.data;
        header_busy   = 1'b1;
        header_strict = item.strict;
      end
      if (!header_busy) begin
        s_hdr_tvalid = 1'b0;
        if (idle_garbage) s_hdr_tdata = {random_next(RANDOM_HEADER), random_next(RANDOM_HEADER), random_next(RANDOM_HEADER), random_next(RANDOM_HEADER)};
        header_idle++;
      end
      #((sample_ps - drive_ps) * 1ps);
      header_taken = s_hdr_tvalid && s_hdr_tready;
      if (header_taken) header_accept_cycle = cycle;
      if (header_busy && !header_taken && header_strict) begin
        fail("header not accepted in the cycle the case gives");
        header_strict = 1'b0;
      end
    end
  endtask

  task automatic run_entry_driver();
    stream_item_t item;
    forever begin
      wait_drive();
      if (entry_busy && entry_taken) begin
        entry_busy = 1'b0;
        entry_idle = 0;
      end
      if (!entry_busy && !stream_pause && entry_queue.size() > 0 && item_ready(entry_queue[0], entry_idle)) begin
        item = entry_queue.pop_front();
        if (item.timed && item.strict && cycle != item.at_cycle) begin
          fail($sformatf("entry offered at cycle %0d, not at %0d", cycle, item.at_cycle));
        end
        s_ent_tvalid = 1'b1;
        s_ent_tdata  = item.data[63:0];
        entry_busy   = 1'b1;
        entry_strict = item.strict;
      end
      if (!entry_busy) begin
        s_ent_tvalid = 1'b0;
        if (idle_garbage) s_ent_tdata = {random_next(RANDOM_ENTRY), random_next(RANDOM_ENTRY)};
        entry_idle++;
      end
      #((sample_ps - drive_ps) * 1ps);
      entry_taken = s_ent_tvalid && s_ent_tready;
      if (entry_taken) entry_accept_cycle = cycle;
      if (entry_busy && !entry_taken && entry_strict) begin
        fail("entry not accepted in the cycle the case gives");
        entry_strict = 1'b0;
      end
    end
  endtask

  task automatic run_ready_driver();
    forever begin
      wait_drive();
      if (ready_pause) begin
        m_res_tready = 1'b0;
        continue;
      end
      case (ready_mode)
        READY_ALWAYS:  m_res_tready = 1'b1;
        READY_NEVER:   m_res_tready = 1'b0;

        // The budget is counted at the sample point, so exactly that many
        // results leave before the stream is held again.
        READY_COUNTED: begin
          m_res_tready = ready_budget > 0;
          #((sample_ps - drive_ps) * 1ps);
          if (m_res_tvalid && m_res_tready) ready_budget--;
        end

        default: begin
          if (ready_stall > 0) begin
            ready_stall--;
            m_res_tready = 1'b0;
          end else if (random_chance(RANDOM_READY, 2)) begin
            ready_stall  = 8 + random_below(RANDOM_READY, 40);
            m_res_tready = 1'b0;
          end else begin
            m_res_tready = random_chance(RANDOM_READY, ready_percent);
          end
        end
      endcase
    end
  endtask

  function automatic void push_header(logic [63:0] key, logic [31:0] seq, int gap);
    header_queue.push_back(plain_item(make_header(key, seq, 32'h0), gap));
  endfunction

  function automatic void push_entry(logic [63:0] key, int gap);
    entry_queue.push_back(plain_item({64'h0, key}, gap));
  endfunction

  function automatic logic streams_idle();
    return header_queue.size() == 0 && entry_queue.size() == 0 && !header_busy && !entry_busy;
  endfunction

  // ==========================================================================
  // Stream monitor and scoreboard
  // ==========================================================================

  localparam int RESET_SETTLE = 8;
  localparam int BURST_GAP    = 64;

  // rst_n falls just after a core edge, in the sample with age 1. The core
  // units take the reset at the third rising edge after that, so the sample
  // with age 4 is the first cycle that the reset clears, and no stream may
  // hand over a beat from there on.
  localparam int RESET_PORT_AGE = 4;

  // Rising edges of each clock while its reset is low. The stream and
  // AXI4-Lite handshake outputs must be low from the third, and at power-up
  // the AXI4-Lite outputs from the fifth, until the first release.
  localparam int RESET_PORT_EDGES    = 3;
  localparam int POWER_UP_AXIL_EDGES = 5;

  logic        streams_checked;
  int          core_reset_age;
  int          core_reset_edges;
  int          axil_reset_edges;
  int          axil_entry_edges;
  logic [2:0]  reset_edge_offers;
  logic        result_hold;
  logic [63:0] result_hold_data;
  int          results_total;
  int          matched_total;
  int          headers_total;
  int          entries_total;
  logic        file_mode;
  logic [63:0] file_expected [TILES][$];

  logic [63:0] result_by_seq       [logic [31:0]];
  longint      result_cycle_by_seq [logic [31:0]];
  longint      header_cycle_by_seq [logic [31:0]];
  int          header_words_by_seq [logic [31:0]];

  logic        record_bursts;
  longint      last_result_cycle [TILES];
  longint      burst_start [TILES][$];
  realtime     burst_start_time [TILES][$];
  int          burst_size  [TILES][$];
  longint      burst_end   [TILES][$];
  longint      arrival_cycle [$];

  function automatic void stream_monitor_step();
    logic        entry_handshake;
    logic        header_handshake;
    logic        result_handshake;
    logic [63:0] expected;
    int          tile;
    int          claimed;
    int          horizon_total;
    int          words;
    int          last_burst;

    // core reset
    if (!rst_n) begin
      core_reset_age++;
    end else begin
      if (core_reset_age > 0) model_clear();
      core_reset_age = 0;
    end
    for (int t = 0; t < TILES; t++) model_advance(t);
    if (!streams_checked) begin
      result_hold = 1'b0;
      return;
    end
    entry_handshake  = s_ent_tvalid && s_ent_tready;
    header_handshake = s_hdr_tvalid && s_hdr_tready;
    result_handshake = m_res_tvalid && m_res_tready;

    // stream ports in core reset
    if (!rst_n && core_reset_age == RESET_PORT_AGE) reset_edge_offers = {s_hdr_tvalid, s_ent_tvalid, m_res_tready};
    if (!rst_n && core_reset_edges >= RESET_PORT_EDGES) begin
      if (header_handshake) fail($sformatf("header handed over %0d cycles into the core reset", core_reset_age - 1));
      if (entry_handshake) fail($sformatf("entry handed over %0d cycles into the core reset", core_reset_age - 1));
      if (result_handshake) fail($sformatf("result handed over %0d cycles into the core reset", core_reset_age - 1));
      if (s_hdr_tready) fail("s_hdr_tready high while the core domain is in reset");
      if (s_ent_tready) fail("s_ent_tready high while the core domain is in reset");
      if (m_res_tvalid) fail("m_res_tvalid high while the core domain is in reset");
    end

    // result stream rules
    if (result_hold && rst_n && core_reset_age == 0) begin
      if (!m_res_tvalid) begin
        fail("m_res_tvalid fell before m_res_tready");
      end else if (m_res_tdata != result_hold_data) begin
        fail($sformatf("m_res_tdata changed from %h to %h while valid and not ready", result_hold_data, m_res_tdata));
      end
    end
    result_hold      = m_res_tvalid && !m_res_tready;
    result_hold_data = m_res_tdata;

    // entries before headers
    if (entry_handshake) begin
      entries_total++;
      model_post_entry(s_ent_tdata);
    end

    if (header_handshake) begin
      headers_total++;
      tile     = key_tile(s_hdr_tdata[63:0]);
      words    = model_words(tile, model_posted[tile]);
      expected = model_accept_header(s_hdr_tdata, claimed, horizon_total);
      header_cycle_by_seq[s_hdr_tdata[95:64]]   = cycle;
      header_words_by_seq[s_hdr_tdata[95:64]]   = words;
    end

    // Results are not judged while rst_n is low, since a netlist from a
    // random start drives garbage until the reset has reached it.
    if (result_handshake && rst_n) begin
      results_total++;
      tile = int'(m_res_tdata[44:42]);
      result_by_seq[m_res_tdata[31:0]]       = m_res_tdata;
      result_cycle_by_seq[m_res_tdata[31:0]] = cycle;
      if (expected_q[tile].size() == 0) begin
        fail($sformatf("result %h of tile %0d has no outstanding header", m_res_tdata, tile));
      end else begin
        expected = expected_q[tile].pop_front();
        claimed  = expected_pos_q[tile].pop_front();
        if (m_res_tdata != expected) begin
          fail($sformatf("tile %0d result %h, expected %h", tile, m_res_tdata, expected));
        end
        if (claimed >= 0) begin
          model_hole_cycle[tile][claimed % POS_RANGE] = cycle;
          model_matches[tile]++;
          matched_total++;
        end
        model_res_count++;
        if (expected[63]) model_match_count++;
      end
      if (file_mode) begin
        if (file_expected[tile].size() == 0) begin
          fail($sformatf("result %h of tile %0d is not in the case file", m_res_tdata, tile));
        end else begin
          expected = file_expected[tile].pop_front();
          if (m_res_tdata != expected) begin
            fail($sformatf("tile %0d result %h, case file gives %h", tile, m_res_tdata, expected));
          end
        end
      end
      if (record_bursts) begin
        if (burst_start[tile].size() == 0 || cycle - last_result_cycle[tile] > BURST_GAP) begin
          burst_start[tile].push_back(cycle);
          burst_start_time[tile].push_back($realtime);
          burst_size[tile].push_back(0);
          burst_end[tile].push_back(cycle);
        end
        last_burst = burst_size[tile].size() - 1;
        burst_size[tile][last_burst] = burst_size[tile][last_burst] + 1;
        burst_end[tile][last_burst]  = cycle;
        arrival_cycle.push_back(cycle);
      end
      last_result_cycle[tile] = cycle;
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  logic        axil_checked;
  logic        axil_abort;
  int          axil_reset_age;
  logic        axil_b_hold;
  logic [1:0]  axil_b_hold_resp;
  logic        axil_r_hold;
  logic [33:0] axil_r_hold_data;
  int          axil_aw_count;
  int          axil_w_count;
  int          axil_b_count;
  int          axil_ar_count;
  int          axil_r_count;
  logic [11:0] axil_write_addr;
  logic [31:0] axil_write_data;
  logic [3:0]  axil_write_strb;
  longint      axil_aw_cycle;
  longint      axil_w_cycle;
  longint      axil_ar_cycle;
  longint      axil_b_cycle;
  longint      axil_r_cycle;
  logic        axil_write_in_flight;
  logic        axil_read_in_flight;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          order;
    int          ready_delay;
  } axil_request_t;

  axil_request_t axil_write_queue [$];
  axil_request_t axil_read_queue  [$];
  int            axil_writes_issued;
  int            axil_writes_done;
  int            axil_reads_issued;
  int            axil_reads_done;
  logic [1:0]    axil_write_resp  [int];
  logic [33:0]   axil_read_result [int];

  // Each channel has its own server, so a read can meet a write in one
  // cycle, and the bus code exists once however many tests call it.
  task automatic run_axil_writer();
    axil_request_t request;
    int            aw_wait;
    int            w_wait;
    int            b_wait;
    logic          aw_done;
    logic          w_done;
    logic          b_done;
    logic [1:0]    resp;
    int            guard;
    forever begin
      axil_wait_drive();
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      if (axil_write_queue.size() == 0) continue;
      request = axil_write_queue.pop_front();
      aw_wait = (request.order == 2) ? 3 : 0;
      w_wait  = (request.order == 1) ? 3 : 0;
      b_wait  = request.ready_delay;
      aw_done = 1'b0;
      w_done  = 1'b0;
      b_done  = 1'b0;
      resp    = 2'bxx;
      guard   = 0;
      while (!axil_abort) begin
        s_axil_awvalid = !aw_done && aw_wait == 0;
        s_axil_awaddr  = request.addr;
        s_axil_wvalid  = !w_done && w_wait == 0;
        s_axil_wdata   = request.data;
        s_axil_wstrb   = request.strb;
        s_axil_bready  = aw_done && w_done && b_wait == 0;
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
        axil_wait_sample();
        if (s_axil_awvalid && s_axil_awready) begin
          aw_done       = 1'b1;
          axil_aw_cycle = cycle;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          w_done       = 1'b1;
          axil_w_cycle = cycle;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          b_done       = 1'b1;
          resp         = s_axil_bresp;
          axil_b_cycle = cycle;
        end
        axil_write_in_flight = (aw_done || w_done) && !b_done;
        if (s_axil_bvalid && b_wait > 0) b_wait--;
        guard++;
        if (b_done || axil_abort) break;
        if (guard > 200) begin
          fail($sformatf("AXI4-Lite write to %h gets no response", request.addr));
          break;
        end
        axil_wait_drive();
      end
      axil_write_in_flight = 1'b0;
      axil_write_resp[axil_writes_done] = resp;
      axil_writes_done++;
    end
  endtask

  task automatic run_axil_reader();
    axil_request_t request;
    logic          ar_done;
    logic          r_done;
    int            r_wait;
    logic [33:0]   result;
    int            guard;
    forever begin
      axil_wait_drive();
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      if (axil_read_queue.size() == 0) continue;
      request = axil_read_queue.pop_front();
      ar_done = 1'b0;
      r_done  = 1'b0;
      r_wait  = request.ready_delay;
      result  = 'x;
      guard   = 0;
      while (!axil_abort) begin
        s_axil_arvalid = !ar_done;
        s_axil_araddr  = request.addr;
        s_axil_rready  = ar_done && r_wait == 0;
        axil_wait_sample();
        if (s_axil_arvalid && s_axil_arready) begin
          ar_done       = 1'b1;
          axil_ar_cycle = cycle;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          r_done       = 1'b1;
          result       = {s_axil_rresp, s_axil_rdata};
          axil_r_cycle = cycle;
        end
        if (s_axil_rvalid && r_wait > 0) r_wait--;
        guard++;
        axil_read_in_flight = ar_done && !r_done;
        if (r_done || axil_abort) break;
        if (guard > 200) begin
          fail($sformatf("AXI4-Lite read of %h gets no response", request.addr));
          break;
        end
        axil_wait_drive();
      end
      axil_read_in_flight = 1'b0;
      axil_read_result[axil_reads_done] = result;
      axil_reads_done++;
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int order, input int bready_delay, output logic [1:0] resp);
    int            ticket;
    axil_request_t request;
    ticket = axil_writes_issued;
    axil_writes_issued++;
    request.addr        = addr;
    request.data        = data;
    request.strb        = strb;
    request.order       = order;
    request.ready_delay = bready_delay;
    axil_write_queue.push_back(request);
    while (axil_writes_done <= ticket) wait_drive();
    resp = axil_write_resp[ticket];
    axil_write_resp.delete(ticket);
  endtask

  task automatic axil_read(input logic [11:0] addr, input int rready_delay, output logic [31:0] data, output logic [1:0] resp);
    int            ticket;
    axil_request_t request;
    ticket = axil_reads_issued;
    axil_reads_issued++;
    request.addr        = addr;
    request.data        = 32'h0;
    request.strb        = 4'h0;
    request.order       = 0;
    request.ready_delay = rready_delay;
    axil_read_queue.push_back(request);
    while (axil_reads_done <= ticket) wait_drive();
    {resp, data} = axil_read_result[ticket];
    axil_read_result.delete(ticket);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected_resp);
    logic [1:0] resp;
    axil_write(addr, data, 4'hF, 0, 0, resp);
    if (resp !== expected_resp) fail($sformatf("write of %h to %h: response %0d, expected %0d", data, addr, resp, expected_resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, 0, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h: response %0d", addr, resp));
  endtask

  typedef struct {
    string       name;
    logic [11:0] addr;
    logic [31:0] expected;
    logic [31:0] mask;
  } register_check_t;

  register_check_t register_checks [$];
  logic            register_checker_busy;

  function automatic void expect_register(string name, logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    register_check_t check;
    check.name     = name;
    check.addr     = addr;
    check.expected = expected;
    check.mask     = mask;
    register_checks.push_back(check);
  endfunction

  task automatic run_register_checker();
    register_check_t check;
    logic [31:0]     data;
    forever begin
      while (register_checks.size() == 0) wait_drive();
      register_checker_busy = 1'b1;
      check = register_checks.pop_front();
      reg_read(check.addr, data);
      if ((data & check.mask) !== (check.expected & check.mask)) begin
        fail($sformatf("%s (%h) reads %h, expected %h under mask %h", check.name, check.addr, data, check.expected, check.mask));
      end
      register_checker_busy = 1'b0;
    end
  endtask

  task automatic wait_registers();
    while (register_checks.size() > 0 || register_checker_busy) wait_drive();
  endtask

  task automatic reg_expect(input string name, input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    expect_register(name, addr, expected, mask);
    wait_registers();
  endtask

  // Register effects enter the model at the write response, while the
  // traffic that they could race with is stopped.
  function automatic void axil_monitor_step();
    logic [31:0] mask;
    if (!axil_rst_n) begin
      axil_reset_age++;
    end else begin
      if (axil_reset_age > 0) begin
        axil_entry_edges = RESET_PORT_EDGES;
        axil_aw_count = 0;
        axil_w_count  = 0;
        axil_b_count  = 0;
        axil_ar_count = 0;
        axil_r_count  = 0;
        axil_b_hold   = 1'b0;
        axil_r_hold   = 1'b0;
      end
      axil_reset_age = 0;
    end
    if (!axil_checked) begin
      axil_b_hold = 1'b0;
      axil_r_hold = 1'b0;
      return;
    end
    if (!axil_rst_n && axil_reset_edges >= axil_entry_edges) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        fail($sformatf("AXI4-Lite ready or valid output high %0d axil_clk edges into the register reset", axil_reset_edges));
      end
    end
    if (!axil_rst_n) return;

    // response rules
    if (axil_b_hold) begin
      if (!s_axil_bvalid) fail("s_axil_bvalid fell before s_axil_bready");
      else if (s_axil_bresp != axil_b_hold_resp) fail("s_axil_bresp changed while valid and not ready");
    end
    if (axil_r_hold) begin
      if (!s_axil_rvalid) fail("s_axil_rvalid fell before s_axil_rready");
      else if ({s_axil_rresp, s_axil_rdata} != axil_r_hold_data) fail("s_axil_rdata changed while valid and not ready");
    end
    axil_b_hold      = s_axil_bvalid && !s_axil_bready;
    axil_b_hold_resp = s_axil_bresp;
    axil_r_hold      = s_axil_rvalid && !s_axil_rready;
    axil_r_hold_data = {s_axil_rresp, s_axil_rdata};

    // one response per request
    if (s_axil_awvalid && s_axil_awready) begin
      axil_aw_count++;
      axil_write_addr = s_axil_awaddr;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      axil_w_count++;
      axil_write_data = s_axil_wdata;
      axil_write_strb = s_axil_wstrb;
    end
    if (s_axil_arvalid && s_axil_arready) axil_ar_count++;
    if (s_axil_rvalid && s_axil_rready) begin
      axil_r_count++;
      if (axil_r_count > axil_ar_count) fail("AXI4-Lite read response without a request");
    end
    if (s_axil_bvalid && s_axil_bready) begin
      axil_b_count++;
      if (axil_b_count > axil_aw_count || axil_b_count > axil_w_count) begin
        fail("AXI4-Lite write response without a request");
      end else if (s_axil_bresp == RESP_OKAY) begin
        mask = {{8{axil_write_strb[3]}}, {8{axil_write_strb[2]}}, {8{axil_write_strb[1]}}, {8{axil_write_strb[0]}}};
        case (axil_write_addr)
          REG_CONTROL: if (axil_write_data[0] && axil_write_strb[0]) model_clear_counters();
          REG_ERROR:   model_error = model_error & ~(axil_write_data[15:0] & mask[15:0]);
          REG_WITHDRAW: withdraw_expected_q.push_back(model_withdraw(int'(axil_write_data[12:10]), int'(axil_write_data[9:0])));
          default: ;
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // TAP master
  // ==========================================================================

  tap_state_t tap_state;
  logic       tap_checked;
  logic       tap_abort;
  longint     tap_update_cycle;

  typedef struct {
    logic [95:0] tms;
    logic [95:0] tdi;
    int          length;
  } tap_request_t;

  tap_request_t tap_queue [$];
  int           tap_issued;
  int           tap_done;
  logic [95:0]  tap_result [int];

  // TMS and TDI change 1 ns after the falling edge and TDO is read 1 ns
  // before the rising edge that shifts it.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tdo = 1'b0;
    @(negedge tap_tck);
    if (tap_abort) return;
    if (tap_state == TAP_UPDATE_DR) tap_update_cycle = cycle;
    #(1ns);
    tap_tms = tms;
    tap_tdi = tdi;
    #(8ns);
    tdo = tap_tdo;
    if (tap_checked && tap_trst_n) begin
      if (tap_tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR)) begin
        fail($sformatf("tap_tdo_en is %b in TAP state %s", tap_tdo_en, tap_state.name()));
      end
    end
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic run_tap_server();
    tap_request_t request;
    logic [95:0]  tdo_bits;
    logic         tdo;
    forever begin
      while (tap_queue.size() == 0) wait_drive();
      request  = tap_queue.pop_front();
      tdo_bits = '0;
      for (int i = 0; i < request.length; i++) begin
        if (tap_abort) break;
        tap_step(request.tms[i], request.tdi[i], tdo);
        tdo_bits[i] = tdo;
      end
      tap_result[tap_done] = tdo_bits;
      tap_done++;
    end
  endtask

  task automatic tap_run(input tap_request_t request, output logic [95:0] tdo_bits);
    int ticket;
    ticket = tap_issued;
    tap_issued++;
    tap_queue.push_back(request);
    while (tap_done <= ticket) wait_drive();
    tdo_bits = tap_result[ticket];
    tap_result.delete(ticket);
  endtask

  task automatic tap_steps(input logic [95:0] tms, input logic [95:0] tdi, input int length);
    tap_request_t request;
    logic [95:0]  tdo_bits;
    request.tms    = tms;
    request.tdi    = tdi;
    request.length = length;
    tap_run(request, tdo_bits);
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(96'b01_1111, 96'h0, 6);
  endtask

  // Select-DR, Select-IR, Capture-IR, four shifts, Update-IR, Idle
  task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
    tap_request_t request;
    logic [95:0]  tdo_bits;
    request.tms      = 96'b01_1000_0011;
    request.tdi      = {88'h0, instruction, 4'h0};
    request.length   = 10;
    tap_run(request, tdo_bits);
    captured = tdo_bits[7:4];
  endtask

  // Select-DR, Capture-DR, the shifts, Update-DR, Idle
  task automatic tap_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_request_t request;
    logic [95:0]  tdo_bits;
    request.tms              = 96'h1;
    request.tms[length + 2]  = 1'b1;
    request.tms[length + 3]  = 1'b1;
    request.tdi              = {29'h0, data_in, 3'h0};
    request.length           = length + 5;
    for (int i = length; i < 64; i++) request.tdi[3 + i] = 1'b0;
    tap_run(request, tdo_bits);
    data_out = tdo_bits[3 +: 64];
    for (int i = length; i < 64; i++) data_out[i] = 1'b0;
  endtask

  task automatic tap_load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (!tap_abort && captured !== IR_CAPTURE) fail($sformatf("IR captures %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_write_scan_cfg(input logic [16:0] value, output logic [16:0] previous);
    logic [63:0] data_out;
    tap_load_ir(IR_SCAN_CFG);
    tap_dr({47'h0, value}, SCAN_CFG_BITS, data_out);
    previous = data_out[16:0];
  endtask

  task automatic tap_read_status(output logic [15:0] status);
    logic [63:0] data_out;
    tap_load_ir(IR_STATUS);
    tap_dr(64'h0, TAP_STATUS_BITS, data_out);
    status = data_out[15:0];
  endtask

  task automatic tap_expect_status(input string what, input logic [15:0] expected, input logic [15:0] mask);
    logic [15:0] status;
    tap_read_status(status);
    if ((status & mask) !== (expected & mask)) begin
      fail($sformatf("%s: TAP STATUS %h, expected %h under mask %h", what, status, expected, mask));
    end
  endtask

  task automatic tap_trst(input realtime length);
    tap_tms    = 1'b1;
    tap_trst_n = 1'b0;
    #(length);
    tap_tms    = 1'b1;
    tap_trst_n = 1'b1;
    tap_state  = TAP_RESET;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(input int length);
    wait_drive();
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(input int length);
    axil_wait_drive();
    axil_rst_n = 1'b0;
    repeat (length) axil_wait_drive();
    axil_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Minimum reset lengths and the first access after a release
  // ==========================================================================

  localparam int  CORE_RESET_CYCLES     = 16;
  localparam int  REGISTER_RESET_CYCLES = 8;
  localparam real TAP_RESET_NS          = 40.0;
  localparam int  RELEASE_CYCLES        = 8;

  // A header and an entry of tile 3 are offered in the first cycle after
  // the release, which is the next drive point.
  task automatic release_core(input logic register_side, output longint released);
    logic [63:0] key;
    key = make_key(16'h0003, 16'h0001, 32'd1);
    header_queue.delete();
    entry_queue.delete();
    header_queue.push_back(timed_item(make_header(key, take_seq(), 32'h0), cycle + 1, 1'b0));
    entry_queue.push_back(timed_item({64'h0, key}, cycle + 1, 1'b0));
    wait_drive();
    rst_n    = 1'b1;
    released = cycle;
    if (register_side) axil_rst_n = 1'b1;
  endtask

  task automatic expect_core_accesses(input string what, input longint released);
    wait_streams_idle(100);
    if (header_accept_cycle < released || header_accept_cycle - released > RELEASE_CYCLES) begin
      fail($sformatf("%s: first header accepted in cycle %0d, rst_n rose in cycle %0d", what, header_accept_cycle, released));
    end
    if (entry_accept_cycle < released || entry_accept_cycle - released > RELEASE_CYCLES) begin
      fail($sformatf("%s: first entry accepted in cycle %0d, rst_n rose in cycle %0d", what, entry_accept_cycle, released));
    end
  endtask

  // A read of ID and a write of CONTROL without a command are offered in the
  // first axil_clk cycle after the release.
  task automatic register_accesses(input string what, input longint released);
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [1:0]  write_resp;
    fork
      axil_read(REG_ID, 0, id_data, id_resp);
      axil_write(REG_CONTROL, 32'h0, 4'hF, 0, 0, write_resp);
    join
    if (id_resp !== RESP_OKAY || id_data !== ID_VALUE) fail($sformatf("%s: first read %h, response %0d", what, id_data, id_resp));
    if (write_resp !== RESP_OKAY) fail($sformatf("%s: first write, response %0d", what, write_resp));
    if (axil_ar_cycle - released > 2 * RELEASE_CYCLES) fail($sformatf("%s: first read accepted %0d cycles after the release", what, axil_ar_cycle - released));
    if (axil_aw_cycle - released > 2 * RELEASE_CYCLES) fail($sformatf("%s: first write address accepted %0d cycles after the release", what, axil_aw_cycle - released));
    if (axil_w_cycle - released > 2 * RELEASE_CYCLES) fail($sformatf("%s: first write data accepted %0d cycles after the release", what, axil_w_cycle - released));
  endtask

  // TMS goes low in the first TCK cycle after the release, and IDCODE follows.
  task automatic tap_accesses(input string what);
    logic [63:0] data_out;
    tap_steps(96'b0, 96'b0, 1);
    tap_dr(64'h0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h", what, data_out[31:0]));
  endtask

  // ==========================================================================
  // Power-up resets
  // ==========================================================================

  task automatic power_up();
    #(50ns);
    tap_trst_n = 1'b1;
    tap_state  = TAP_RESET;
    wait_cycles(40);
    rst_n = 1'b1;
    axil_wait_drive();
    axil_rst_n = 1'b1;
    ready_mode = READY_ALWAYS;
    wait_cycles(20);
    tap_steps(96'b0, 96'b0, 1);
  endtask

  // All three resets are low from time zero for exactly their minimum
  // lengths, so rst_n sees 16 rising edges of clk and axil_rst_n 8 of
  // axil_clk, from whatever state the netlist starts in.
  task automatic power_up_together();
    longint released;
    fork
      begin
        #(TAP_RESET_NS * 1ns);
        tap_tms    = 1'b1;
        tap_trst_n = 1'b1;
        tap_state  = TAP_RESET;
        tap_accesses("after the resets together at power-up");
      end
      // axil_rst_n rises after the eighth axil_clk edge, one clk cycle
      // before rst_n
      begin
        wait_cycles(CORE_RESET_CYCLES - 1);
        ready_mode = READY_ALWAYS;
        axil_rst_n = 1'b1;
        release_core(1'b0, released);
        fork
          expect_core_accesses("after the resets together at power-up", released);
          register_accesses("after the resets together at power-up", released);
        join
      end
    join
    quiesce();
    check_after_reset();
    tap_expect_status("after the resets together at power-up", 16'h0000, 16'hFF7F);
  endtask

  // All three resets fall together at power-up. The TAP and the register
  // domain leave reset at their minimum lengths, and the core only after the
  // register reads below, which must return reset values.
  task automatic power_up_staggered();
    longint released;
    fork
      begin
        #(TAP_RESET_NS * 1ns);
        tap_tms    = 1'b1;
        tap_trst_n = 1'b1;
        tap_state  = TAP_RESET;
        tap_accesses("after tap_trst_n at power-up");
      end
      begin
        wait_cycles(CORE_RESET_CYCLES - 1);
        axil_rst_n = 1'b1;
        register_accesses("after axil_rst_n at power-up", cycle);
        expect_register("STATUS with the core in reset", REG_STATUS, 32'h1, 32'h7);
        expect_register("ENT_COUNT with the core in reset", REG_ENT_COUNT, 32'h0, '1);
        expect_register("TILE_FREE[0] with the core in reset", REG_TILE_FREE, 32'd1024, '1);
        wait_registers();
        ready_mode = READY_ALWAYS;
        release_core(1'b0, released);
        expect_core_accesses("after rst_n at power-up", released);
      end
    join
    quiesce();
    check_after_reset();
    tap_expect_status("after the resets at power-up", 16'h0000, 16'hFF7F);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  logic [31:0] next_seq;

  function automatic logic [31:0] take_seq();
    next_seq++;
    return next_seq;
  endfunction

  task automatic wait_streams_idle(input int limit);
    longint start;
    start = cycle;
    while (!streams_idle()) begin
      wait_drive();
      if (cycle - start > limit) begin
        fail($sformatf("streams not idle after %0d cycles (%0d headers and %0d entries left)", limit, header_queue.size(), entry_queue.size()));
        header_queue.delete();
        entry_queue.delete();
        break;
      end
    end
  endtask

  task automatic wait_results(input int limit);
    longint start;
    start = cycle;
    while (pending_results() > 0) begin
      wait_drive();
      if (cycle - start > limit) begin
        fail($sformatf("%0d results missing after %0d cycles", pending_results(), limit));
        for (int t = 0; t < TILES; t++) begin
          if (expected_q[t].size() > 0) note($sformatf("tile %0d waits for %h", t, expected_q[t][0]));
        end
        break;
      end
    end
  endtask

  task automatic quiesce();
    wait_streams_idle(20000);
    wait_results(20000);
    wait_cycles(120);
  endtask

  function automatic void expect_tiles();
    for (int t = 0; t < TILES; t++) begin
      expect_register($sformatf("TILE_FREE[%0d]", t), REG_TILE_FREE + 12'(4 * t), 32'(model_free(t)), 32'h0000_07FF);
      expect_register($sformatf("TILE_POS[%0d]", t), REG_TILE_POS + 12'(4 * t),
                      {4'h0, 12'(model_head[t] % POS_RANGE), 4'h0, 12'(model_posted[t] % POS_RANGE)}, 32'h0FFF_0FFF);
    end
  endfunction

  function automatic void expect_counters();
    expect_register("HDR_COUNT",    REG_HDR_COUNT,    model_hdr_count,    '1);
    expect_register("RES_COUNT",    REG_RES_COUNT,    model_res_count,    '1);
    expect_register("MATCH_COUNT",  REG_MATCH_COUNT,  model_match_count,  '1);
    expect_register("ENT_COUNT",    REG_ENT_COUNT,    model_ent_count,    '1);
    expect_register("DROP_COUNT",   REG_DROP_COUNT,   model_drop_count,   '1);
    expect_register("REFUSE_COUNT", REG_REFUSE_COUNT, model_refuse_count, '1);
  endfunction

  function automatic void expect_errors();
    expect_register("ERROR", REG_ERROR, {16'h0, model_error}, 32'h0000_FF07);
  endfunction

  // Was live is defined only with done, and claims never touch either bit.
  function automatic void expect_withdraw_status();
    if (model_withdraw_done) begin
      expect_register("WITHDRAW_STATUS", REG_WITHDRAW_STATUS, {29'h0, model_withdraw_live, 2'b10}, 32'h7);
    end else begin
      expect_register("WITHDRAW_STATUS", REG_WITHDRAW_STATUS, 32'h0, 32'h3);
    end
  endfunction

  task automatic check_tiles();
    expect_tiles();
    wait_registers();
  endtask

  task automatic check_counters();
    expect_counters();
    wait_registers();
  endtask

  task automatic check_errors();
    expect_errors();
    wait_registers();
  endtask

  task automatic check_model_state();
    quiesce();
    expect_tiles();
    expect_counters();
    expect_errors();
    expect_withdraw_status();
    wait_registers();
  endtask

  task automatic read_batch(output int batch);
    logic [31:0] data;
    reg_read(REG_CONFIG, data);
    batch = int'(data[7:0]);
    if (batch < 16 || batch > 28 || batch % 4 != 0) begin
      fail($sformatf("CONFIG.BATCH is %0d", batch));
      batch = 24;
    end
  endtask

  task automatic wait_withdraw(output logic [31:0] status);
    int guard;
    guard = 0;
    do begin
      reg_read(REG_WITHDRAW_STATUS, status);
      guard++;
    end while (status[0] && guard < 400);
    if (status[0]) fail("withdraw still busy after 400 reads");
  endtask

  task automatic withdraw_begin(input int tile, input int slot);
    reg_write(REG_WITHDRAW, {19'h0, 3'(tile), 10'(slot)}, RESP_OKAY);
  endtask

  task automatic withdraw_end(input int tile, input int slot);
    logic [31:0] status;
    logic        expected_live;
    wait_withdraw(status);
    expected_live = withdraw_expected_q.size() > 0 ? withdraw_expected_q.pop_front() : 1'b0;
    if (status[2:0] !== {expected_live, 2'b10}) begin
      fail($sformatf("withdraw of tile %0d slot %0d: WITHDRAW_STATUS %h, expected done and was_live %b", tile, slot, status, expected_live));
    end
    model_withdraw_done = 1'b1;
    model_withdraw_live = expected_live;
  endtask

  task automatic withdraw_slot(input int tile, input int slot);
    withdraw_begin(tile, slot);
    withdraw_end(tile, slot);
  endtask

  task automatic clear_refusals(input int tile);
    reg_write(REG_ERROR, 32'h100 << tile, RESP_OKAY);
    check_errors();
  endtask

  task automatic expect_result(input logic [31:0] seq, input logic matched, input int slot, input int horizon);
    logic [63:0] beat;
    if (!result_by_seq.exists(seq)) begin
      fail($sformatf("no result for sequence %h", seq));
      return;
    end
    beat = result_by_seq[seq];
    if (beat[63] !== matched || (matched && beat[41:32] !== 10'(slot)) || beat[59:48] !== 12'(horizon)) begin
      fail($sformatf("sequence %h: result %h, expected match %b slot %0d horizon %0d", seq, beat, matched, slot, horizon));
    end
  endtask

  // ==========================================================================
  // Batches in a known order
  // ==========================================================================

  // A lone miss first scans the tile's list, which must be longer than
  // LONE_SCAN_WORDS, and the tile's next headers gather behind it into one
  // batch in handshake order. Tiles take their turn on the header stream.
  localparam int LONE_GAP        = 8;
  localparam int LONE_SCAN_WORDS = 40;

  task automatic push_lone_miss(input int tile);
    if (model_words(tile, model_posted[tile]) < LONE_SCAN_WORDS) begin
      fail($sformatf("tile %0d list of %0d words is too short to gather a batch", tile, model_words(tile, model_posted[tile])));
    end
    push_header(miss_key(tile), take_seq(), 0);
  endtask

  // With m_res held, misses are offered one at a time until one waits for
  // STALL_CYCLES. The tile then holds a full gather buffer, a full ingress
  // queue and one header on the port, and the headers offered next join
  // the batch after that buffer.
  localparam int STALL_CYCLES = 60;

  task automatic stall_tile(input int tile);
    longint offered;
    int     count;
    ready_mode = READY_NEVER;
    count      = 0;
    forever begin
      push_header(miss_key(tile), take_seq(), 0);
      count++;
      while (header_queue.size() > 0) wait_drive();
      offered = cycle;
      while (header_busy && cycle - offered < STALL_CYCLES) wait_drive();
      if (header_busy) break;
      if (count > 120) begin
        fail($sformatf("tile %0d takes headers without end while m_res is held", tile));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  logic [15:0] context_pool [12];
  logic        traffic_stop;
  int          traffic_header_percent;
  int          traffic_entry_percent;
  int          traffic_free_margin;

  function automatic logic [63:0] random_key(logic for_entry);
    logic [15:0] context_value;
    logic [15:0] source;
    logic [31:0] tag;
    context_value = random_chance(RANDOM_TEST, 2) ? EMPTY_CONTEXT : context_pool[random_below(RANDOM_TEST, 12)];
    source        = 16'(random_below(RANDOM_TEST, 4));
    tag           = random_chance(RANDOM_TEST, 10) ? 32'h8000_0000 + 32'(random_below(RANDOM_TEST, 2)) : 32'(random_below(RANDOM_TEST, 6));
    if (for_entry && random_chance(RANDOM_TEST, 15)) source = ANY_SOURCE;
    if (for_entry && random_chance(RANDOM_TEST, 10)) tag = ANY_TAG;
    if (!for_entry && random_chance(RANDOM_TEST, 3)) source = ANY_SOURCE;
    return make_key(context_value, source, tag);
  endfunction

  function automatic int random_gap();
    if (random_chance(RANDOM_TEST, 30)) return 0;
    if (random_chance(RANDOM_TEST, 10)) return 10 + random_below(RANDOM_TEST, 60);
    return random_below(RANDOM_TEST, 6);
  endfunction

  function automatic int entries_in_flight(int tile);
    int count;
    count = 0;
    foreach (entry_queue[i]) if (key_tile(entry_queue[i].data[63:0]) == tile) count++;
    if (entry_busy && key_tile(s_ent_tdata) == tile) count++;
    return count;
  endfunction

  // Entries go only to tiles with settled room, so no entry of this
  // traffic can meet a full tile whatever the claim timing.
  task automatic random_traffic(input longint until_cycle);
    logic [63:0] key;
    logic [31:0] seq;
    logic [31:0] reserved;
    while (cycle < until_cycle && !traffic_stop) begin
      wait_drive();
      if (header_queue.size() < 2 && random_chance(RANDOM_TEST, traffic_header_percent)) begin
        key      = random_key(1'b0);
        seq      = random_chance(RANDOM_TEST, 20) ? random_next(RANDOM_TEST) : take_seq();
        reserved = random_chance(RANDOM_TEST, 20) ? random_next(RANDOM_TEST) : 32'h0;
        header_queue.push_back(plain_item(make_header(key, seq, reserved), random_gap()));
      end
      if (entry_queue.size() < 2 && random_chance(RANDOM_TEST, traffic_entry_percent)) begin
        key = random_key(1'b1);
        if (key[63:48] == EMPTY_CONTEXT ||
            model_settled_free(key_tile(key)) - entries_in_flight(key_tile(key)) > traffic_free_margin) begin
          push_entry(key, random_gap());
        end
      end
    end
  endtask

  task automatic random_phase(input int length);
    ready_mode   = READY_RANDOM;
    idle_garbage = 1'b1;
    traffic_stop = 1'b0;
    random_traffic(cycle + length);
    ready_mode   = READY_ALWAYS;
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  localparam logic [15:0] WORKLOAD_SOURCE = 16'h0001;

  function automatic logic [63:0] workload_key(int tile, int number);
    return make_key(16'(tile), WORKLOAD_SOURCE, 32'(number));
  endfunction

  // Header n of a tile claims entry n, which sits at the head, so claimed
  // words free whole words and the list stays near 1,024 entries.
  task automatic test_workload();
    int      batch;
    real     target;
    real     rate;
    int      header_tag [TILES];
    int      entry_tag  [TILES];
    int      replaced   [TILES];
    int      tile;
    int      first_burst;
    int      window_bursts;
    longint  window_start;
    longint  window_end;
    int      window_results;
    int      full_bursts;

    read_batch(batch);
    $display("FIGURE batch_headers %0d", batch);
    target        = 8000.0 * batch / (280.0 + 2.25 * batch);
    settle_cycles = 200;
    first_burst   = 4;
    window_bursts = 6;

    // prefill
    for (int n = 0; n < SLOTS; n++) begin
      for (int t = 0; t < TILES; t++) push_entry(workload_key(t, n), 0);
    end
    wait_streams_idle(4 * TILES * SLOTS);
    wait_cycles(100);
    check_tiles();

    // full-rate headers and replacements
    for (int t = 0; t < TILES; t++) begin
      header_tag[t] = 0;
      entry_tag[t]  = SLOTS;
      replaced[t]   = 0;
    end
    record_bursts = 1'b1;
    tile          = 0;
    while (burst_start[0].size() <= first_burst + window_bursts && cycle < watchdog_cycles - 2000) begin
      wait_drive();
      while (header_queue.size() < 4) begin
        push_header(workload_key(tile, header_tag[tile]), take_seq(), 0);
        header_tag[tile]++;
        tile = (tile + 1) % TILES;
      end
      for (int t = 0; t < TILES; t++) begin
        if (model_matches[t] > replaced[t] && model_settled_free(t) - entries_in_flight(t) > 0) begin
          push_entry(workload_key(t, entry_tag[t]), 0);
          entry_tag[t]++;
          replaced[t]++;
        end
      end
    end
    header_queue.delete();
    wait_streams_idle(1000);
    wait_results(5000);
    record_bursts = 1'b0;

    // steady window
    if (burst_start[0].size() <= first_burst + window_bursts) begin
      fail("the sustained run did not reach its steady window");
      return;
    end
    window_start   = burst_start[0][first_burst];
    window_end     = burst_start[0][first_burst + window_bursts];
    window_results = 0;
    foreach (arrival_cycle[i]) begin
      if (arrival_cycle[i] >= window_start && arrival_cycle[i] < window_end) window_results++;
    end
    rate = window_results * 1000.0 / real'(window_end - window_start);

    // every tile on full batches
    for (int t = 0; t < TILES; t++) begin
      full_bursts = 0;
      foreach (burst_start[t][k]) begin
        if (burst_start[t][k] >= window_start && burst_start[t][k] < window_end) begin
          if (burst_size[t][k] != batch) fail($sformatf("tile %0d gave a batch of %0d results in the steady window", t, burst_size[t][k]));
          else full_bursts++;
        end
      end
      if (full_bursts < window_bursts - 1) fail($sformatf("tile %0d ran %0d full batches in the steady window", t, full_bursts));
    end

    note($sformatf("steady window cycles %0d to %0d, %0d results", window_start, window_end, window_results));
    for (int t = 0; t < TILES; t++) begin
      for (int k = first_burst; k < first_burst + window_bursts && k < burst_start[t].size(); k++) begin
        note($sformatf("tile %0d batch %0d: results from cycle %0d to %0d, %0d after the previous batch began",
                       t, k, burst_start[t][k], burst_end[t][k], burst_start[t][k] - burst_start[t][k - 1]));
      end
    end
    $display("FIGURE steady_start_ns %0.1f", burst_start_time[0][first_burst]);
    $display("FIGURE steady_end_ns %0.1f", burst_start_time[0][first_burst + window_bursts]);
    $display("FIGURE headers_per_kcycle %0.1f", rate);
    if (rate < target) fail($sformatf("%0.1f headers per kcycle, below %0.1f", rate, target));
    check_model_state();
  endtask

  // ==========================================================================
  // Test: first-result latency
  // ==========================================================================

  localparam logic [15:0] LATENCY_SOURCE = 16'h00AA;
  localparam logic [15:0] MISS_SOURCE    = 16'h0BBB;

  int latency_worst;

  function automatic logic [63:0] latency_key(int tile, int number);
    return make_key(16'(tile), LATENCY_SOURCE, 32'(number));
  endfunction

  function automatic logic [63:0] miss_key(int tile);
    return make_key(16'(tile), MISS_SOURCE, 32'h1234_5678);
  endfunction

  task automatic wait_result_of(input logic [31:0] seq, input int limit);
    longint start;
    start = cycle;
    while (!result_by_seq.exists(seq) && cycle - start < limit) wait_drive();
    if (!result_by_seq.exists(seq)) fail($sformatf("no result for sequence %h after %0d cycles", seq, limit));
  endtask

  function automatic int latency_of(logic [31:0] first, logic [31:0] last);
    if (!result_cycle_by_seq.exists(first) || !header_cycle_by_seq.exists(last)) return 0;
    return int'(result_cycle_by_seq[first] - header_cycle_by_seq[last]) - (header_words_by_seq[last] - 1);
  endfunction

  task automatic lone_case(input string name, input logic [63:0] key, output int rise);
    logic [31:0] seq;
    int          value;
    seq = take_seq();
    push_header(key, seq, 0);
    wait_result_of(seq, 2000);
    wait_cycles(100);
    value = latency_of(seq, seq);
    rise  = int'(result_cycle_by_seq[seq] - header_cycle_by_seq[seq]);
    note($sformatf("%s: lone header, %0d words, first result after %0d cycles, latency bound %0d",
                   name, header_words_by_seq[seq], rise, value));
    if (value > latency_worst) latency_worst = value;
  endtask

  // A lone header A keeps the tile busy while the batch B gathers. The last
  // header of B lands d cycles after A, and B is full only if it lands
  // before the tile goes idle, so the largest full d gives the tightest bound.
  task automatic batch_trial(input int tile, input int batch, input int distance, output logic full, output int value);
    logic [31:0] seq_alone;
    logic [31:0] seq_first;
    logic [31:0] seq_last;
    longint      base;
    base      = cycle + 4;
    seq_alone = take_seq();
    header_queue.push_back(timed_item(make_header(miss_key(tile), seq_alone, 32'h0), base, 1'b0));
    for (int k = 1; k <= batch; k++) begin
      if (k == 1) seq_first = next_seq + 1;
      if (k == batch) seq_last = next_seq + 1;
      header_queue.push_back(timed_item(make_header(miss_key(tile), take_seq(), 32'h0), base + distance - batch + k, 1'b0));
    end
    wait_result_of(seq_last, 4000);
    wait_cycles(60);
    full  = result_cycle_by_seq.exists(seq_last) &&
            result_cycle_by_seq[seq_last] - result_cycle_by_seq[seq_first] < batch + 8 &&
            result_cycle_by_seq[seq_first] - result_cycle_by_seq[seq_alone] > header_words_by_seq[seq_last] / 2;
    value = latency_of(seq_first, seq_last);
    if (full) note($sformatf("tile %0d batch trial at distance %0d: full, latency bound %0d", tile, distance, value));
    else note($sformatf("tile %0d batch trial at distance %0d: split", tile, distance));
  endtask

  // With m_res_tready high, a tile issues a scan's final read address only
  // while at most STORE_HOLD results of the stored batch have not left. The
  // hold ends while the tile's result register waits on a low res_ready.
  // STORE_TO_PORT is the most cycles from a result leaving the store to its
  // m_res transfer with m_res_tready high and no other tile waiting: the
  // result register and the merge's two cycles, plus the three register
  // stages that the layout may add.
  localparam int STORE_HOLD    = 10;
  localparam int STORE_TO_PORT = 6;

  int batch_sizes [$];

  // Results of one batch leave back to back, and the store takes the next
  // batch only after the last result of the previous one has left, so a gap
  // of two or more cycles on m_res ends a batch.
  function automatic void split_batches(logic [31:0] first, int count);
    batch_sizes.delete();
    for (int k = 0; k < count; k++) begin
      if (!result_cycle_by_seq.exists(first + 32'(k))) return;
      if (k == 0 || result_cycle_by_seq[first + 32'(k)] - result_cycle_by_seq[first + 32'(k - 1)] > 1) batch_sizes.push_back(0);
      batch_sizes[$] = batch_sizes[$] + 1;
    end
  endfunction

  task automatic miss_burst(input int tile, input int count, output logic [31:0] first);
    first = next_seq + 1;
    for (int k = 0; k < count; k++) push_header(miss_key(tile), take_seq(), 0);
    wait_result_of(first + 32'(count - 1), 4000);
    wait_cycles(60);
    split_batches(first, count);
  endtask

  // A burst of no-match headers on an empty list settles into full
  // batches. The trial burst ends one header after the first full batch of
  // the calibration burst, so its last batch holds that one header, which is
  // scanned while the full batch drains from the store.
  task automatic drain_case(input int tile, input int batch, output int value);
    logic [31:0] first;
    logic [31:0] seq_lone;
    logic [31:0] seq_hold;
    int          prefix;
    int          length;
    longint      read_after_header;
    longint      read_after_store;
    string       sizes;

    value = 0;
    miss_burst(tile, 8 * batch, first);
    prefix = -1;
    length = 0;
    foreach (batch_sizes[i]) begin
      if (prefix < 0 && i > 0 && batch_sizes[i] == batch) prefix = length;
      length += batch_sizes[i];
    end
    if (prefix < 0) begin
      fail($sformatf("no full batch in a burst of %0d headers on an empty list", 8 * batch));
      return;
    end

    length = prefix + batch + 1;
    miss_burst(tile, length, first);
    sizes = "";
    foreach (batch_sizes[i]) sizes = {sizes, $sformatf(" %0d", batch_sizes[i])};
    note($sformatf("tile %0d: burst of %0d headers on an empty list, batches of%s", tile, length, sizes));
    if (batch_sizes.size() < 2 || batch_sizes[$] != 1 || batch_sizes[$ - 1] != batch) begin
      fail($sformatf("burst of %0d headers did not end in a batch of %0d and a batch of one", length, batch));
      return;
    end

    // The final read address of the lone batch follows its header by
    // words - 1 cycles, and it waits until result STORE_HOLD from the end of
    // the full batch has left the store, at most STORE_TO_PORT cycles before
    // that result's transfer.
    seq_lone          = first + 32'(length - 1);
    seq_hold          = seq_lone - 32'(STORE_HOLD + 1);
    read_after_header = header_cycle_by_seq[seq_lone] + header_words_by_seq[seq_lone] - 1;
    read_after_store  = result_cycle_by_seq[seq_hold] - STORE_TO_PORT + 1;
    if (read_after_store > read_after_header) read_after_header = read_after_store;
    value = int'(result_cycle_by_seq[seq_lone] - read_after_header);
    note($sformatf("tile %0d: one header behind a full batch on an empty list: result %0d cycles after the header, %0d after result %0d of the batch, latency bound %0d",
                   tile, result_cycle_by_seq[seq_lone] - header_cycle_by_seq[seq_lone],
                   result_cycle_by_seq[seq_lone] - result_cycle_by_seq[seq_hold], batch - STORE_HOLD, value));
  endtask

  // Posts length entries to an empty list and claims lanes 1 to 3 of its
  // head word, so a later claim of lane 0 moves the head to 4.
  task automatic prepare_head_word(input int tile, input int length);
    logic [31:0] seq;
    fresh_lists();
    for (int i = 0; i < length; i++) push_entry(latency_key(tile, i), 0);
    wait_streams_idle(2 * length + 2000);
    for (int i = 1; i < 4; i++) send_and_wait(latency_key(tile, i), seq);
    quiesce();
  endtask

  // With m_res held, sends a lone miss, count misses from first_gap cycles
  // after it, and a header that claims lane 0 of the head word at claim_gap.
  task automatic claim_behind_misses(input int tile, input int count, input int first_gap,
                                     input int claim_gap, output logic [31:0] seq_claim);
    longint base;
    ready_mode = READY_NEVER;
    base       = cycle + 4;
    header_queue.push_back(timed_item(make_header(miss_key(tile), take_seq(), 32'h0), base, 1'b0));
    for (int k = 0; k < count; k++) begin
      header_queue.push_back(timed_item(make_header(miss_key(tile), take_seq(), 32'h0), base + first_gap + k, 1'b0));
    end
    seq_claim = take_seq();
    header_queue.push_back(timed_item(make_header(latency_key(tile, 0), seq_claim, 32'h0), base + claim_gap, 1'b0));
    wait_streams_idle(2000);
  endtask

  task automatic watch_head(input int tile, input int limit, output int head);
    logic [31:0] position;
    longint      start;
    start = cycle;
    do begin
      reg_read(REG_TILE_POS + 12'(4 * tile), position);
    end while (position[27:16] == 12'd0 && cycle - start < limit);
    head = int'(position[27:16]);
  endtask

  // With m_res held, a batch that waits for the store behind a short batch
  // reads its final word, since at most STORE_HOLD results of the short
  // batch remain in the tile. Its claim of lane 0 leaves the head word all
  // holes, so the head moves while m_res is still held.
  localparam int SHORT_BATCH = 8;
  localparam int CLAIM_WAIT  = 400;

  task automatic held_claim_case(input int tile);
    logic [31:0] seq_claim;
    int          head;

    prepare_head_word(tile, 5);

    // lone miss, short batch, then the claiming header
    claim_behind_misses(tile, SHORT_BATCH, 1, 80, seq_claim);

    watch_head(tile, CLAIM_WAIT, head);
    if (head != 4) begin
      fail($sformatf("tile %0d: head at %0d with m_res held %0d cycles after the claiming header, expected 4",
                     tile, head, cycle - header_cycle_by_seq[seq_claim]));
    end else begin
      note($sformatf("tile %0d: claim behind %0d held results moved the head %0d cycles after its header",
                     tile, SHORT_BATCH + 1, cycle - header_cycle_by_seq[seq_claim]));
    end

    ready_mode = READY_ALWAYS;
    wait_result_of(seq_claim, 2000);
  endtask

  // With m_res held, a batch that waits for the store behind more than
  // STORE_HOLD unsent results still reads its final word, because the hold
  // ends while the tile's result register waits on a low res_ready. A full
  // batch of misses gathers behind a lone miss that scans a long list and
  // then fills the store. The claim of lane 0 by the batch behind it must
  // move the head while m_res is still held.
  task automatic held_final_read_case(input int tile, input int batch);
    logic [31:0] seq_claim;
    longint      start;
    int          head;

    prepare_head_word(tile, 4 * LONE_SCAN_WORDS + 4);

    // lone miss, full batch, then the claiming header
    claim_behind_misses(tile, batch, LONE_GAP, LONE_GAP + batch, seq_claim);

    // final read with m_res held
    watch_head(tile, CLAIM_WAIT, head);
    if (head != 4) begin
      fail($sformatf("tile %0d: head at %0d with %0d results held %0d cycles after the claiming header, expected 4",
                     tile, head, batch + 1, cycle - header_cycle_by_seq[seq_claim]));
    end else begin
      note($sformatf("tile %0d: claim behind %0d held results moved the head %0d cycles after its header",
                     tile, batch + 1, cycle - header_cycle_by_seq[seq_claim]));
    end

    // partial release, then the rest
    ready_budget = batch + 1 - STORE_HOLD;
    ready_mode   = READY_COUNTED;
    start        = cycle;
    while (ready_budget > 0 && cycle - start < 200) wait_drive();
    if (ready_budget > 0) fail($sformatf("tile %0d: %0d held results did not leave", tile, ready_budget));
    ready_mode = READY_ALWAYS;
    wait_result_of(seq_claim, 2000);
    expect_result(seq_claim, 1'b1, 0, 4 * LONE_SCAN_WORDS + 4);
  endtask

  task automatic test_latency();
    int   batch;
    int   rise_short;
    int   rise_long;
    int   low;
    int   high;
    int   middle;
    int   margin;
    int   value;
    int   best_value;
    logic full;

    read_batch(batch);
    latency_worst = 0;

    // lists of known length
    push_entry(latency_key(1, 0), 0);
    for (int i = 0; i < 6; i++) push_entry(latency_key(2, i), 0);
    for (int i = 0; i < 400; i++) push_entry(latency_key(3, i), 0);
    for (int i = 0; i < 256; i++) push_entry(latency_key(4, i), 0);
    for (int i = 0; i < SLOTS; i++) push_entry(latency_key(5, i), 0);
    wait_streams_idle(10000);
    wait_cycles(100);

    // lone headers
    lone_case("empty list", miss_key(0), value);
    lone_case("one entry, matched", latency_key(1, 0), value);
    lone_case("six entries, last matched", latency_key(2, 5), value);
    lone_case("400 entries", miss_key(3), value);
    lone_case("256 entries", miss_key(4), rise_short);
    lone_case("1,024 entries", miss_key(5), rise_long);
    lone_case("1,024 entries, last matched", latency_key(5, SLOTS - 1), value);

    // full batch on 64 words
    low  = rise_short - 12;
    high = rise_short + 8;
    if (low < batch + 8) low = batch + 8;
    batch_trial(4, batch, low, full, best_value);
    if (!full) begin
      fail($sformatf("no full batch with its last header %0d cycles after the lone one", low));
    end else begin
      batch_trial(4, batch, high, full, value);
      if (full) begin
        low        = high;
        best_value = value;
      end
      while (high - low > 1) begin
        middle = (low + high) / 2;
        batch_trial(4, batch, middle, full, value);
        if (full) begin
          low        = middle;
          best_value = value;
        end else begin
          high = middle;
        end
      end
      note($sformatf("full batch on 64 words: latency bound %0d", best_value));
      if (best_value > latency_worst) latency_worst = best_value;

      // full batch on 256 words
      margin = rise_short - low;
      full   = 1'b0;
      for (int retry = 0; retry < 4 && !full; retry++) begin
        batch_trial(5, batch, rise_long - margin - retry, full, value);
      end
      if (!full) fail("no full batch on the 1,024-entry list");
      else if (value > latency_worst) latency_worst = value;
    end

    // one header behind a draining store, in every tile
    fresh_lists();
    for (int t = 0; t < TILES; t++) begin
      drain_case(t, batch, value);
      if (value > latency_worst) latency_worst = value;
    end

    // claims behind held results, in every tile
    for (int t = 0; t < TILES; t++) held_claim_case(t);
    for (int t = 0; t < TILES; t++) held_final_read_case(t, batch);

    $display("FIGURE first_result_cycles %0d", latency_worst);
    if (latency_worst > 22) fail($sformatf("first result %0d cycles after the final read address, above 22", latency_worst));
    check_model_state();
  endtask

  // ==========================================================================
  // Test: random traffic
  // ==========================================================================

  task automatic test_random();
    traffic_header_percent = 35;
    traffic_entry_percent  = 45;
    traffic_free_margin    = 100;
    settle_cycles          = 1000;
    ready_percent          = 70;
    random_phase(5000);
    check_model_state();
  endtask

  // ==========================================================================
  // Test: ordering cases
  // ==========================================================================

  task automatic fresh_lists();
    quiesce();
    core_reset(16);
    wait_cycles(20);
  endtask

  task automatic send_and_wait(input logic [63:0] key, output logic [31:0] seq);
    seq = take_seq();
    push_header(key, seq, 0);
    wait_result_of(seq, 3000);
  endtask

  task automatic order_entry_after_header();
    logic [63:0] key;
    logic [31:0] seq_busy;
    logic [31:0] seq_wait;
    logic [31:0] seq_next [3];
    key = make_key(16'h0001, 16'h0005, 32'd7);
    fresh_lists();
    for (int i = 0; i < 600; i++) push_entry(make_key(16'h0001, 16'h0011, 32'(1000 + i)), 0);
    wait_streams_idle(2000);
    wait_cycles(50);

    // entries during the wait and scan
    seq_busy = take_seq();
    push_header(make_key(16'h0001, 16'h0022, 32'd1), seq_busy, 0);
    wait_streams_idle(100);
    wait_cycles(20);
    seq_wait = take_seq();
    push_header(key, seq_wait, 0);
    wait_streams_idle(100);
    wait_cycles(10);
    push_entry(key, 0);
    wait_result_of(seq_busy, 2000);
    wait_cycles(5);
    push_entry(key, 0);
    wait_result_of(seq_wait, 2000);
    expect_result(seq_wait, 1'b0, 0, 600);

    // entries kept for later headers
    for (int i = 0; i < 3; i++) begin
      seq_next[i] = take_seq();
      push_header(key, seq_next[i], 0);
    end
    wait_result_of(seq_next[2], 3000);
    expect_result(seq_next[0], 1'b1, 600, 602);
    expect_result(seq_next[1], 1'b1, 601, 602);
    expect_result(seq_next[2], 1'b0, 0, 602);
  endtask

  task automatic order_ring_wrap();
    logic [63:0] key;
    logic [31:0] seq;
    logic [31:0] seq_wrap [4];
    key = make_key(16'h0003, 16'h0044, 32'h44);
    fresh_lists();
    for (int i = 0; i < SLOTS; i++) begin
      push_entry((i == 2 || i == SLOTS - 1) ? key : make_key(16'h0003, 16'h0000, 32'(i)), 0);
    end
    wait_streams_idle(4000);
    wait_cycles(50);

    // partly claimed head word
    push_header(make_key(16'h0003, 16'h0000, 32'd0), take_seq(), 0);
    push_header(make_key(16'h0003, 16'h0000, 32'd1), take_seq(), 0);
    for (int i = 4; i < 8; i++) push_header(make_key(16'h0003, 16'h0000, 32'(i)), take_seq(), 0);
    quiesce();
    check_tiles();

    // full ring refuses
    push_entry(make_key(16'h0003, 16'h0000, 32'd5000), 0);
    quiesce();
    check_counters();
    check_errors();
    send_and_wait(key, seq);
    expect_result(seq, 1'b1, 2, SLOTS);

    // head word freed, ring wraps
    send_and_wait(make_key(16'h0003, 16'h0000, 32'd3), seq);
    quiesce();
    check_tiles();
    clear_refusals(3);
    push_entry(key, 0);
    push_entry(key, 0);
    wait_streams_idle(100);
    wait_cycles(50);
    for (int i = 0; i < 4; i++) begin
      seq_wrap[i] = take_seq();
      push_header(key, seq_wrap[i], 0);
    end
    wait_result_of(seq_wrap[3], 4000);
    expect_result(seq_wrap[0], 1'b1, SLOTS - 1, SLOTS + 2);
    expect_result(seq_wrap[1], 1'b1, 0, SLOTS + 2);
    expect_result(seq_wrap[2], 1'b1, 1, SLOTS + 2);
    expect_result(seq_wrap[3], 1'b0, 0, SLOTS + 2);
  endtask

  task automatic order_same_cycle();
    logic [63:0] key;
    logic [63:0] other_key;
    logic [31:0] seq_first;
    logic [31:0] seq_second;
    logic [31:0] seq_other;
    longint      at;
    key       = make_key(16'h0002, 16'h0001, 32'd1);
    other_key = make_key(16'h0002, 16'h0002, 32'd2);
    fresh_lists();
    at         = cycle + 6;
    seq_first  = take_seq();
    seq_second = take_seq();
    entry_queue.push_back(timed_item({64'h0, key}, at, 1'b1));
    header_queue.push_back(timed_item(make_header(key, seq_first, 32'h0), at, 1'b1));
    header_queue.push_back(timed_item(make_header(key, seq_second, 32'h0), at + 1, 1'b1));
    wait_result_of(seq_second, 2000);
    if (header_cycle_by_seq[seq_first] != entry_accept_cycle) fail("entry and header were not accepted in one cycle");
    expect_result(seq_first, 1'b1, 0, 1);
    expect_result(seq_second, 1'b0, 0, 1);

    // second pair
    at        = cycle + 6;
    seq_other = take_seq();
    push_entry(make_key(16'h0002, 16'h0009, 32'd9), 0);
    entry_queue.push_back(timed_item({64'h0, other_key}, at, 1'b1));
    header_queue.push_back(timed_item(make_header(other_key, seq_other, 32'h0), at, 1'b1));
    wait_result_of(seq_other, 2000);
    expect_result(seq_other, 1'b1, 2, 3);
  endtask

  task automatic order_wildcards();
    logic [31:0] seq [8];
    fresh_lists();
    push_entry(make_key(16'h0004, ANY_SOURCE, 32'd10), 0);
    push_entry(make_key(16'h0004, 16'h0003, 32'd10), 0);
    push_entry(make_key(16'h0004, 16'h0003, ANY_TAG), 0);
    push_entry(make_key(16'h0004, 16'h0003, 32'd11), 0);
    push_entry(make_key(16'h0014, 16'h0003, 32'd10), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    foreach (seq[i]) seq[i] = take_seq();
    push_header(make_key(16'h0004, 16'h0003, 32'd10), seq[0], 0);
    push_header(make_key(16'h0004, 16'h0003, 32'd10), seq[1], 0);
    push_header(make_key(16'h0004, 16'h0003, 32'd10), seq[2], 0);
    push_header(make_key(16'h0004, 16'h0003, 32'd11), seq[3], 0);
    push_header(make_key(16'h0004, 16'h0003, 32'd11), seq[4], 0);
    push_header(make_key(16'h0004, 16'h0005, 32'd10), seq[5], 0);
    push_header(make_key(16'h0014, 16'h0003, 32'd10), seq[6], 0);
    wait_result_of(seq[6], 2000);
    expect_result(seq[0], 1'b1, 0, 5);
    expect_result(seq[1], 1'b1, 1, 5);
    expect_result(seq[2], 1'b1, 2, 5);
    expect_result(seq[3], 1'b1, 3, 5);
    expect_result(seq[4], 1'b0, 0, 5);
    expect_result(seq[5], 1'b0, 0, 5);
    expect_result(seq[6], 1'b1, 4, 5);
    push_entry(make_key(16'h0004, ANY_SOURCE, ANY_TAG), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    push_header(make_key(16'h0004, 16'h0007, 32'd99), seq[7], 0);
    wait_result_of(seq[7], 2000);
    expect_result(seq[7], 1'b1, 5, 6);
  endtask

  task automatic order_two_headers();
    logic [63:0] key;
    logic [31:0] seq_busy;
    logic [31:0] seq [4];
    key = make_key(16'h0005, 16'h0001, 32'd1);
    fresh_lists();
    for (int i = 0; i < 400; i++) push_entry(latency_key(5, i), 0);
    push_entry(key, 0);
    wait_streams_idle(1000);
    wait_cycles(50);

    // one batch
    seq_busy = take_seq();
    push_header(miss_key(5), seq_busy, 0);
    wait_streams_idle(100);
    wait_cycles(10);
    foreach (seq[i]) seq[i] = take_seq();
    push_header(key, seq[0], 0);
    push_header(key, seq[1], 0);
    wait_result_of(seq[1], 2000);
    expect_result(seq[0], 1'b1, 400, 401);
    expect_result(seq[1], 1'b0, 0, 401);
    if (result_cycle_by_seq[seq[1]] - result_cycle_by_seq[seq[0]] > 4) note("the two headers on one entry fell into two batches");

    // two batches
    push_entry(key, 0);
    wait_streams_idle(100);
    wait_cycles(50);
    push_header(key, seq[2], 0);
    wait_result_of(seq[2], 2000);
    push_header(key, seq[3], 0);
    wait_result_of(seq[3], 2000);
    expect_result(seq[2], 1'b1, 401, 402);
    expect_result(seq[3], 1'b0, 0, 402);
  endtask

  task automatic order_append_during_scan();
    logic [63:0] key;
    logic [31:0] seq_scan;
    logic [31:0] seq_after;
    key = make_key(16'h0006, 16'h0077, 32'd7);
    fresh_lists();
    for (int i = 0; i < 400; i++) push_entry(latency_key(6, i), 0);
    wait_streams_idle(1000);
    wait_cycles(50);
    seq_scan = take_seq();
    push_header(key, seq_scan, 0);
    wait_streams_idle(100);
    wait_cycles(15);
    push_entry(key, 0);
    for (int i = 0; i < 8; i++) push_entry(make_key(16'h0006, 16'h00AB, 32'(i)), 0);
    wait_streams_idle(100);
    seq_after = take_seq();
    push_header(key, seq_after, 0);
    wait_result_of(seq_after, 3000);
    if (result_cycle_by_seq[seq_scan] <= entry_accept_cycle) note("the appends did not fall inside the scan");
    expect_result(seq_scan, 1'b0, 0, 400);
    expect_result(seq_after, 1'b1, 400, 409);
  endtask

  // An entry follows every header of a full batch, so each batch position
  // carries its own horizon. One more header waits in the ingress queue
  // and offers a later horizon to the gather buffer.
  task automatic order_batch_horizons(input int batch);
    longint      at;
    logic [63:0] key;
    at = cycle + 4;
    for (int t = 0; t < TILES; t++) begin
      key = make_key(16'h0B60 + 16'(t), 16'h0077, 32'h0000_7700 + 32'(t));
      if (model_words(t, model_posted[t]) < LONE_SCAN_WORDS + 2 * batch) fail($sformatf("tile %0d list is too short to gather a batch", t));
      header_queue.push_back(timed_item(make_header(miss_key(t), take_seq(), 32'h0), at, 1'b1));
      at += LONE_GAP;
      for (int position = 0; position <= batch; position++) begin
        header_queue.push_back(timed_item(make_header(key, take_seq(), 32'h0), at, 1'b1));
        if (position < batch) entry_queue.push_back(timed_item({64'h0, key}, at + 1, 1'b1));
        at += 2;
      end
    end
    wait_streams_idle(int'(at - cycle) + 100);
    wait_results(20000);
  endtask

  // ==========================================================================
  // Comparator sweep
  // ==========================================================================

  localparam logic [15:0] SWEEP_CONTEXT    = 16'h0A50;
  localparam logic [15:0] SWEEP_SOURCE     = 16'h3C5A;
  localparam logic [31:0] SWEEP_TAG        = 32'h5A3C_0F00;
  localparam int          SWEEP_MISS_KINDS = 9;
  localparam int          SWEEP_MISS_WORDS = 5 * SWEEP_MISS_KINDS;
  localparam int          SWEEP_ROUNDS     = 16;

  function automatic logic [63:0] sweep_header_key(int tile);
    return make_key(SWEEP_CONTEXT + 16'(tile), SWEEP_SOURCE, SWEEP_TAG + 32'(tile));
  endfunction

  // Each kind misses the header key in one way. The other context keeps
  // the tile, so only the context comparator tells the two apart.
  function automatic logic [63:0] sweep_miss_key(int tile, int kind);
    logic [15:0] context_value;
    logic [15:0] other_context;
    logic [15:0] other_source;
    logic [31:0] tag;
    logic [31:0] other_tag;
    context_value = SWEEP_CONTEXT + 16'(tile);
    other_context = context_value ^ 16'h4008;
    other_source  = SWEEP_SOURCE ^ 16'h0101;
    tag           = SWEEP_TAG + 32'(tile);
    other_tag     = tag ^ 32'h0001_0010;
    case (kind)
      0:       return make_key(context_value, other_source, other_tag);
      1:       return make_key(context_value, SWEEP_SOURCE, other_tag);
      2:       return make_key(context_value, other_source, tag);
      3:       return make_key(other_context, SWEEP_SOURCE, tag);
      4:       return make_key(context_value, ANY_SOURCE, other_tag);
      5:       return make_key(context_value, other_source, ANY_TAG);
      6:       return make_key(other_context, ANY_SOURCE, ANY_TAG);
      7:       return make_key(other_context, ANY_SOURCE, tag);
      default: return make_key(other_context, SWEEP_SOURCE, ANY_TAG);
    endcase
  endfunction

  function automatic logic [63:0] sweep_match_key(int tile, int kind);
    logic [15:0] context_value;
    logic [31:0] tag;
    context_value = SWEEP_CONTEXT + 16'(tile);
    tag           = SWEEP_TAG + 32'(tile);
    case (kind)
      0:       return make_key(context_value, SWEEP_SOURCE, tag);
      1:       return make_key(context_value, ANY_SOURCE, tag);
      2:       return make_key(context_value, SWEEP_SOURCE, ANY_TAG);
      default: return make_key(context_value, ANY_SOURCE, ANY_TAG);
    endcase
  endfunction

  // Misses of every kind sit in every lane ahead of the matches, and header
  // b of round r takes the match of kind r / 4 in lane (b + r) mod 4, so a
  // comparator term stuck either way changes some result.
  task automatic order_comparator_sweep();
    int          batch;
    int          posted [TILES];
    logic [31:0] first;
    read_batch(batch);
    fresh_lists();

    // misses in every lane, enough words for the lone misses
    for (int word = 0; word < SWEEP_MISS_WORDS; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int t = 0; t < TILES; t++) push_entry(sweep_miss_key(t, word % SWEEP_MISS_KINDS), 0);
      end
    end
    for (int t = 0; t < TILES; t++) posted[t] = 4 * SWEEP_MISS_WORDS;
    wait_streams_idle(4 * SWEEP_MISS_WORDS * TILES + 100);

    // one full batch per tile and round
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int t = 0; t < TILES; t++) begin
        while (posted[t] % 4 != round % 4) begin
          push_entry(sweep_miss_key(t, round % SWEEP_MISS_KINDS), 0);
          posted[t]++;
        end
      end
      for (int b = 0; b < batch; b++) begin
        for (int t = 0; t < TILES; t++) push_entry(sweep_match_key(t, round / 4), 0);
      end
      for (int t = 0; t < TILES; t++) posted[t] += batch;
      wait_streams_idle(4 * batch * TILES + 100);
      for (int t = 0; t < TILES; t++) begin
        push_lone_miss(t);
        for (int b = 0; b < batch; b++) push_header(sweep_header_key(t), take_seq(), (b == 0) ? LONE_GAP : 0);
      end
      wait_streams_idle(4 * batch * TILES + 100);
      wait_results(20000);
    end

    // Context FFFF headers go to tile 7 and must not take its claimed slots.
    // The last round's claims must be done first, or the lone miss gathers
    // part of the batch and no header reaches the final stage.
    quiesce();
    first = next_seq + 1;
    push_lone_miss(7);
    for (int b = 0; b < batch; b++) push_header(make_key(EMPTY_CONTEXT, SWEEP_SOURCE, SWEEP_TAG + 32'd7), take_seq(), (b == 0) ? LONE_GAP : 0);
    wait_streams_idle(4 * batch + 100);
    wait_results(20000);
    expect_one_batch("context FFFF headers", first + 32'd1, batch);
    order_batch_horizons(batch);
    check_model_state();
  endtask

  // ==========================================================================
  // Contexts next to the reserved one
  // ==========================================================================

  // Every context here differs from FFFF in one bit. Clearing bit 0, 1 or 2
  // selects tile 6, 5 or 3, and clearing any higher bit selects tile 7.
  localparam logic [15:0] NEIGHBOUR_SOURCE    = 16'h2D4B;
  localparam logic [31:0] NEIGHBOUR_TAG       = 32'h4B2D_0E00;
  localparam int          NEIGHBOUR_TILES [4] = '{3, 5, 6, 7};

  // Results of one batch leave back to back with m_res_tready high.
  task automatic expect_one_batch(input string what, input logic [31:0] first, input int count);
    split_batches(first, count);
    if (batch_sizes.size() != 1) begin
      fail($sformatf("%s fell into %0d batches, so the last stages saw none of them", what, batch_sizes.size()));
    end
  endtask

  // Each round posts a full batch of equal entries and sends a full batch
  // of equal headers behind a lone miss, so header b takes entry b in lane
  // b mod 4 and every stage and lane sees a live entry of that context.
  task automatic order_reserved_neighbours();
    int          batch;
    int          tile;
    int          posted;
    logic [15:0] context_value;
    logic [63:0] key;
    logic [31:0] first;

    read_batch(batch);
    fresh_lists();
    for (int i = 0; i < 4 * LONE_SCAN_WORDS; i++) begin
      foreach (NEIGHBOUR_TILES[j]) push_entry(filler_key(NEIGHBOUR_TILES[j]), 0);
    end
    wait_streams_idle(32 * LONE_SCAN_WORDS + 100);

    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      context_value = EMPTY_CONTEXT ^ (16'h0001 << bit_index);
      key           = make_key(context_value, NEIGHBOUR_SOURCE, NEIGHBOUR_TAG);
      tile          = key_tile(key);
      posted        = model_posted[tile];
      for (int b = 0; b < batch; b++) push_entry(key, 0);
      wait_streams_idle(4 * batch + 100);
      wait_cycles(20);

      first = next_seq + 1;
      push_lone_miss(tile);
      for (int b = 0; b < batch; b++) push_header(key, take_seq(), (b == 0) ? LONE_GAP : 0);
      wait_streams_idle(4 * batch + 100);
      wait_results(20000);
      expect_one_batch($sformatf("headers of context %h", context_value), first + 32'd1, batch);
      for (int b = 0; b < batch; b++) expect_result(first + 32'(1 + b), 1'b1, (posted + b) % SLOTS, posted + batch);
      quiesce();
    end
    check_model_state();
  endtask

  task automatic test_order();
    settle_cycles = 300;
    order_entry_after_header();
    order_ring_wrap();
    order_same_cycle();
    order_wildcards();
    order_two_headers();
    order_append_during_scan();
    check_model_state();
    order_comparator_sweep();
    order_reserved_neighbours();
  endtask

  // ==========================================================================
  // Test: generated cases
  // ==========================================================================

  localparam string CASE_FILE = "tests/cases/bench.data";

  string       case_name    [$];
  int          case_first   [$];
  byte         event_kind   [$];
  longint      event_cycle  [$];
  logic [127:0] event_data  [$];
  int          event_case   [$];

  task automatic read_case_file(output logic ok);
    int          fd;
    int          count;
    int          status;
    string       line;
    string       name;
    logic [63:0] at;
    logic [127:0] data;
    logic [63:0] tile;
    logic [63:0] slot;
    int          line_number;
    ok = 1'b0;
    fd = $fopen(CASE_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", CASE_FILE));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line   = "";
      status = $fgets(line, fd);
      if (status == 0) break;
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r") continue;
      case (line[0])
        "C": begin
          count = $sscanf(line, "C %s", name);
          if (count != 1) fail($sformatf("%s line %0d is not read: %s", CASE_FILE, line_number, line));
          case_name.push_back(name);
          case_first.push_back(event_kind.size());
        end
        "E", "H": begin
          data  = '0;
          count = (line[0] == "E") ? $sscanf(line, "E %h %h", at, data) : $sscanf(line, "H %h %h", at, data);
          if (count != 2) fail($sformatf("%s line %0d is not read: %s", CASE_FILE, line_number, line));
          event_kind.push_back(byte'(line[0]));
          event_cycle.push_back(longint'(at));
          event_data.push_back(data);
          event_case.push_back(case_name.size() - 1);
        end
        "R": begin
          data  = '0;
          count = $sscanf(line, "R %h", data);
          if (count != 1) fail($sformatf("%s line %0d is not read: %s", CASE_FILE, line_number, line));
          event_kind.push_back(byte'("R"));
          event_cycle.push_back(0);
          event_data.push_back(data);
          event_case.push_back(case_name.size() - 1);
        end
        "W": begin
          count = $sscanf(line, "W %h %h %h", at, tile, slot);
          if (count != 3) fail($sformatf("%s line %0d is not read: %s", CASE_FILE, line_number, line));
          event_kind.push_back(byte'("W"));
          event_cycle.push_back(longint'(at));
          event_data.push_back({115'h0, tile[2:0], slot[9:0]});
          event_case.push_back(case_name.size() - 1);
        end
        "X": begin
          count = $sscanf(line, "X %h %h", at, data);
          if (count != 2) fail($sformatf("%s line %0d is not read: %s", CASE_FILE, line_number, line));
          event_kind.push_back(byte'("X"));
          event_cycle.push_back(longint'(at));
          event_data.push_back({112'h0, data[15:0]});
          event_case.push_back(case_name.size() - 1);
        end
        default: fail($sformatf("%s line %0d is not read: %s", CASE_FILE, line_number, line));
      endcase
      if (case_name.size() == 0 && line[0] != "C") begin
        fail($sformatf("%s line %0d comes before the first case", CASE_FILE, line_number));
        break;
      end
    end
    $fclose(fd);
    ok = case_name.size() > 0;
    if (!ok) fail($sformatf("%s holds no case", CASE_FILE));
  endtask

  logic withdraws_running;

  task automatic play_withdraws(input int first, input int last, input longint start);
    for (int i = first; i < last; i++) begin
      if (event_kind[i] != "W" && event_kind[i] != "X") continue;
      if (cycle > start + event_cycle[i]) fail($sformatf("register write of case cycle %0h issued late", event_cycle[i]));
      wait_until_cycle(start + event_cycle[i] - 1);
      if (event_kind[i] == "W") withdraw_slot(int'(event_data[i][12:10]), int'(event_data[i][9:0]));
      else reg_write(REG_ERROR, {16'h0, event_data[i][15:0]}, RESP_OKAY);
    end
    withdraws_running = 1'b0;
  endtask

  task automatic play_case(input int index);
    int     first;
    int     last;
    longint start;
    longint length;
    first  = case_first[index];
    last   = (index + 1 < case_first.size()) ? case_first[index + 1] : event_kind.size();
    quiesce();
    for (int t = 0; t < TILES; t++) file_expected[t].delete();
    file_mode = 1'b1;
    core_reset(16);
    start  = cycle + 16;
    length = 0;
    for (int i = first; i < last; i++) begin
      case (event_kind[i])
        "E": entry_queue.push_back(timed_item(event_data[i], start + event_cycle[i], 1'b1));
        "H": header_queue.push_back(timed_item(event_data[i], start + event_cycle[i], 1'b1));
        "R": file_expected[int'(event_data[i][44:42])].push_back(event_data[i][63:0]);
        default: ;
      endcase
      if (event_cycle[i] > length) length = event_cycle[i];
    end
    withdraws_running = 1'b1;
    fork
      play_withdraws(first, last, start);
    join_none
    wait_streams_idle(int'(length) + 1000);
    while (withdraws_running) wait_drive();
    quiesce();
    for (int t = 0; t < TILES; t++) begin
      if (file_expected[t].size() > 0) begin
        fail($sformatf("case %s: %0d results of tile %0d missing, first %h", case_name[index], file_expected[t].size(), t, file_expected[t][0]));
      end
    end
    expect_counters();
    expect_errors();
    expect_tiles();
    expect_withdraw_status();
    wait_registers();
    file_mode = 1'b0;
    note($sformatf("case %s played, %0d cycles", case_name[index], length));
  endtask

  task automatic test_cases();
    logic ok;
    settle_cycles = 300;
    read_case_file(ok);
    if (!ok) return;
    foreach (case_name[i]) play_case(i);
  endtask

  // ==========================================================================
  // Test: full tile
  // ==========================================================================

  task automatic test_full();
    logic [63:0] stuck_key;
    longint      start;
    logic [31:0] seq;
    settle_cycles = 300;
    stuck_key     = make_key(16'h0000, 16'h0055, 32'h55);

    // fill tile 0
    push_entry(stuck_key, 0);
    for (int i = 1; i < SLOTS; i++) push_entry(make_key(16'h0000, 16'h0000, 32'(i)), 0);
    wait_streams_idle(4000);
    wait_cycles(100);
    check_tiles();

    // refusals beside other tiles
    start = cycle;
    for (int k = 0; k < 32; k++) begin
      push_entry((k % TILES == 0) ? make_key(16'h0000, 16'h0000, 32'(5000 + k)) : make_key(16'(k % TILES), 16'h0001, 32'(k)), 0);
    end
    wait_streams_idle(1000);
    if (entry_accept_cycle - start > 32 + 16) fail($sformatf("32 entries took %0d cycles with one tile full", entry_accept_cycle - start));
    quiesce();
    expect_counters();
    expect_errors();
    expect_tiles();
    wait_registers();
    for (int t = 1; t < TILES; t++) push_header(make_key(16'(t), 16'h0001, 32'(t)), take_seq(), 0);
    quiesce();

    // claims behind the head
    for (int i = 1; i < 48; i++) push_header(make_key(16'h0000, 16'h0000, 32'(i)), take_seq(), 0);
    quiesce();
    check_tiles();
    push_entry(make_key(16'h0000, 16'h0000, 32'd6000), 0);
    quiesce();
    check_counters();

    // head entry claimed
    send_and_wait(stuck_key, seq);
    expect_result(seq, 1'b1, 0, SLOTS);
    quiesce();
    check_tiles();

    // refusal holds with free slots
    push_entry(make_key(16'h0000, 16'h0066, ANY_TAG), 0);
    for (int t = 1; t < TILES; t++) push_entry(make_key(16'(t), 16'h0066, 32'd1), 0);
    quiesce();
    expect_tiles();
    expect_counters();
    expect_errors();
    wait_registers();
    send_and_wait(make_key(16'h0000, 16'h0066, 32'd5), seq);
    expect_result(seq, 1'b0, 0, SLOTS);

    // clearing bit 1 alone keeps the tile closed
    reg_write(REG_ERROR, 32'h2, RESP_OKAY);
    push_entry(make_key(16'h0000, 16'h0066, 32'd77), 0);
    quiesce();
    expect_tiles();
    expect_counters();
    expect_errors();
    wait_registers();

    // W1C of bit 8 reopens tile 0 at once
    reg_write(REG_ERROR, 32'h100, RESP_OKAY);
    for (int i = 0; i < 49; i++) push_entry(make_key(16'h0000, 16'h0066, 32'(i)), 0);
    quiesce();
    expect_tiles();
    expect_counters();
    expect_errors();
    wait_registers();
    send_and_wait(make_key(16'h0000, 16'h0066, 32'd5), seq);
    expect_result(seq, 1'b1, 5, SLOTS + 48);
    check_model_state();
    full_scan_addresses();
  endtask

  // ==========================================================================
  // Scan addresses
  // ==========================================================================

  int scan_pushed  [TILES];
  int scan_probes  [TILES];
  int scan_claimed [TILES];

  function automatic logic [63:0] filler_key(int tile);
    return make_key(16'h0C30 + 16'(tile), 16'h00A1, 32'h0000_A1A1);
  endfunction

  function automatic logic [63:0] probe_key(int tile);
    return make_key(16'h0C30 + 16'(tile), 16'h00B2, 32'h0000_B2B2);
  endfunction

  // Every tile posts fillers up to the target and a header claims each
  // filler soon after, so the lists stay short while the posting counts
  // run through every word position.
  task automatic advance_lists(input int target);
    int   entry_tile;
    int   header_tile;
    int   t;
    logic done;
    entry_tile  = 0;
    header_tile = 0;
    done        = 1'b0;
    while (!done) begin
      wait_drive();
      if (entry_queue.size() < 2) begin
        for (int k = 0; k < TILES; k++) begin
          t = (entry_tile + k) % TILES;
          if (scan_pushed[t] < target && model_settled_free(t) - entries_in_flight(t) > 16) begin
            push_entry(filler_key(t), 0);
            scan_pushed[t]++;
            entry_tile = t + 1;
            break;
          end
        end
      end
      if (header_queue.size() < 2) begin
        for (int k = 0; k < TILES; k++) begin
          t = (header_tile + k) % TILES;
          if (model_posted[t] - scan_probes[t] > scan_claimed[t]) begin
            push_header(filler_key(t), take_seq(), 0);
            scan_claimed[t]++;
            header_tile = t + 1;
            break;
          end
        end
      end
      done = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        if (scan_pushed[tile] < target || model_posted[tile] - scan_probes[tile] > scan_claimed[tile]) done = 1'b0;
      end
      if (cycle > watchdog_cycles - 2000) begin
        fail($sformatf("posting counts did not reach %0d", target));
        break;
      end
    end
    wait_streams_idle(1000);
    wait_results(5000);
  endtask

  // The probe entry sits in the word before the scan's last word, which
  // holds one filler. The two probe headers join a short batch behind a
  // full batch of misses. Results leave one at a time until the stalled
  // header enters, so the full batch is scanned while it waits for the
  // store. m_res then runs freely, because a waiting result register would
  // end the hold. The short batch is granted as the full batch enters the
  // store, and its final read waits while that batch drains. Reading any
  // earlier word again would give the probe entry to the second header as
  // well.
  localparam int PROBE_STEP   = 40;
  localparam int PROBE_SETTLE = 80;

  task automatic probe_scan_end(input int last_word);
    logic [31:0] seq_first;
    logic [31:0] seq_second;
    longint      start;
    int          position;
    advance_lists(4 * (last_word - 1) + 1);
    for (int t = 0; t < TILES; t++) begin
      push_entry(probe_key(t), 0);
      for (int i = 0; i < 3; i++) push_entry(filler_key(t), 0);
      scan_pushed[t] += 4;
      scan_probes[t]++;
    end
    wait_streams_idle(200);
    position = 4 * (last_word - 1) + 1;
    for (int t = 0; t < TILES; t++) begin
      stall_tile(t);
      seq_first  = take_seq();
      seq_second = take_seq();
      push_header(probe_key(t), seq_first, 0);
      push_header(probe_key(t), seq_second, 0);

      // one result at a time until the stalled header is taken
      ready_mode = READY_COUNTED;
      start      = cycle;
      while (header_queue.size() == 2 && cycle - start < 2000) begin
        ready_budget = 1;
        wait_cycles(PROBE_STEP);
      end
      if (header_queue.size() == 2) fail($sformatf("tile %0d: stalled header not taken with results leaving one at a time", t));
      wait_streams_idle(500);

      // full batch scanned, then m_res runs
      wait_cycles(PROBE_SETTLE);
      ready_mode = READY_ALWAYS;
      wait_results(5000);
      expect_result(seq_first, 1'b1, position % SLOTS, (position + 4) % POS_RANGE);
      expect_result(seq_second, 1'b0, 0, (position + 4) % POS_RANGE);
    end
    note($sformatf("scan ending at word position %0d probed in every tile", last_word));
  endtask

  // The last words 255, 511 and 512 set every bit of a word position.
  task automatic full_scan_addresses();
    fresh_lists();
    for (int t = 0; t < TILES; t++) begin
      scan_pushed[t]  = 0;
      scan_probes[t]  = 0;
      scan_claimed[t] = 0;
    end
    probe_scan_end(255);
    probe_scan_end(511);
    probe_scan_end(512);
    advance_lists(scan_pushed[0]);
    check_model_state();
  endtask

  // ==========================================================================
  // Test: each reset alone
  // ==========================================================================

  // Phases fall three times along tiles 0 to 3 and once along tiles 4 to 7.
  localparam logic [15:0] FALLING_PHASES = 16'b10_11_01_00_00_01_10_11;
  localparam logic [15:0] RESET_PHASES   = SCAN_CFG_RESET[16:1];

  function automatic logic [15:0] phase_status(logic [15:0] phases);
    logic [15:0] status;
    status      = '0;
    status[2]   = !rises_strictly(phases);
    status[4:3] = 2'(falling_steps(phases, 0));
    status[6:5] = 2'(falling_steps(phases, 4));
    return status;
  endfunction

  task automatic reset_alone_core();
    logic [16:0] previous;
    longint      asserted;
    longint      released;
    logic [31:0] seq_first;

    // state to clear or keep
    tap_write_scan_cfg(make_scan_cfg(1'b0, FALLING_PHASES), previous);
    push_entry(make_key(16'h0002, 16'h0001, 32'd1), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    withdraw_slot(2, 0);
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 12; i++) push_entry(make_key(16'(t), 16'h0099, 32'h99), 0);
    end
    wait_streams_idle(1000);

    // reset in mid-traffic
    traffic_header_percent = 40;
    traffic_entry_percent  = 40;
    traffic_stop           = 1'b0;
    ready_mode             = READY_RANDOM;
    random_traffic(cycle + 400 + random_below(RANDOM_TEST, 300));
    wait_drive();
    rst_n    = 1'b0;
    asserted = cycle;
    wait_cycles(15);
    header_queue.delete();
    entry_queue.delete();
    seq_first = take_seq();
    header_queue.push_back(timed_item(make_header(make_key(16'h0003, 16'h0001, 32'd1), seq_first, 32'h0), cycle + 1, 1'b0));
    entry_queue.push_back(timed_item({64'h0, make_key(16'h0003, 16'h0001, 32'd1)}, cycle + 1, 1'b0));
    wait_drive();
    rst_n    = 1'b1;
    released = cycle;
    note($sformatf("rst_n low for %0d cycles", released - asserted));

    // first access after the reset
    wait_streams_idle(100);
    if (header_accept_cycle - released > 8) fail($sformatf("first header accepted %0d cycles after rst_n rose", header_accept_cycle - released));
    if (entry_accept_cycle - released > 8) fail($sformatf("first entry accepted %0d cycles after rst_n rose", entry_accept_cycle - released));
    ready_mode = READY_ALWAYS;
    quiesce();
    reg_expect("WITHDRAW_STATUS", REG_WITHDRAW_STATUS, 32'h0, 32'h7);
    check_model_state();
    tap_expect_status("after rst_n", phase_status(FALLING_PHASES), 16'hFF7F);

    // stale words stay invisible
    for (int t = 0; t < TILES; t++) begin
      push_entry(make_key(16'(t), 16'h0001, 32'd2), 0);
      push_entry(make_key(16'(t), 16'h0001, 32'd3), 0);
    end
    wait_streams_idle(200);
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) push_header(make_key(16'(t), 16'h0099, 32'h99), take_seq(), 0);
    check_model_state();
  endtask

  task automatic reset_alone_register();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [1:0]  write_resp;
    longint      released;

    // sticky core error
    push_entry(make_key(EMPTY_CONTEXT, 16'h0001, 32'd1), 0);
    traffic_stop = 1'b0;
    ready_mode   = READY_RANDOM;
    fork
      random_traffic(cycle + 1200);
      begin
        wait_cycles(200);
        fork
          axil_read(REG_HDR_COUNT, 0, data, resp);
          begin
            axil_wait_drive();
            axil_wait_drive();
            axil_abort = 1'b1;
            axil_rst_n = 1'b0;
          end
        join
        repeat (7) axil_wait_drive();
        axil_abort = 1'b0;
        fork
          begin
            axil_wait_drive();
            axil_rst_n = 1'b1;
            released   = cycle;
          end
          axil_read(REG_ID, 0, id_data, id_resp);
          axil_write(REG_CONTROL, 32'h0, 4'hF, 0, 0, write_resp);
        join
        if (id_resp !== RESP_OKAY || id_data !== ID_VALUE) fail($sformatf("first read after axil_rst_n: %h response %0d", id_data, id_resp));
        if (write_resp !== RESP_OKAY) fail($sformatf("first write after axil_rst_n: response %0d", write_resp));
        if (axil_ar_cycle - released > 16) fail($sformatf("first read accepted %0d cycles after axil_rst_n rose", axil_ar_cycle - released));
      end
    join
    ready_mode = READY_ALWAYS;
    check_model_state();
    tap_expect_status("after axil_rst_n", phase_status(FALLING_PHASES), 16'hFF7F);
  endtask

  task automatic reset_alone_test();
    logic [16:0] previous;
    logic [63:0] data_out;
    logic        scan_done;

    tap_write_scan_cfg(make_scan_cfg(1'b0, FALLING_PHASES), previous);
    traffic_stop = 1'b0;
    ready_mode   = READY_RANDOM;
    fork
      random_traffic(cycle + 1500);
      begin
        tap_load_ir(IR_SCAN_CFG);
        scan_done = 1'b0;
        fork
          begin
            tap_dr({47'h0, make_scan_cfg(1'b0, 16'h0)}, SCAN_CFG_BITS, data_out);
            scan_done = 1'b1;
          end
          begin
            #(160ns);
            #(3.7ns);
            tap_abort  = 1'b1;
            tap_trst_n = 1'b0;
            #(40ns);
            while (!scan_done) #(1ns);
            tap_abort  = 1'b0;
            tap_tms    = 1'b1;
            tap_trst_n = 1'b1;
            tap_state  = TAP_RESET;
          end
        join

        // IDCODE offered in the first TCK cycle after the reset
        tap_steps(96'b0, 96'b0, 1);
        tap_dr(64'h0, 32, data_out);
        if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after tap_trst_n: %h", data_out[31:0]));
        tap_expect_status("after tap_trst_n", 16'h0000, 16'hFF7F);
      end
    join
    ready_mode = READY_ALWAYS;
    check_model_state();
  endtask

  task automatic reset_register_reads();
    logic [1:0]  resp;
    logic [15:0] status;
    quiesce();
    wait_drive();
    rst_n = 1'b0;
    wait_cycles(RESET_SETTLE + 8);
    expect_register("STATUS in core reset", REG_STATUS, 32'h1, 32'h7);
    expect_register("ERROR in core reset", REG_ERROR, 32'h0, '1);
    expect_register("WITHDRAW_STATUS in core reset", REG_WITHDRAW_STATUS, 32'h0, '1);
    for (int t = 0; t < TILES; t++) begin
      expect_register("TILE_FREE in core reset", REG_TILE_FREE + 12'(4 * t), 32'd1024, '1);
      expect_register("TILE_POS in core reset", REG_TILE_POS + 12'(4 * t), 32'h0, '1);
    end
    for (int i = 0; i < 6; i++) expect_register("counter in core reset", REG_HDR_COUNT + 12'(4 * i), 32'h0, '1);
    wait_registers();
    axil_write(REG_WITHDRAW, 32'h0, 4'hF, 0, 0, resp);
    if (resp !== RESP_SLVERR) fail($sformatf("WITHDRAW in core reset: response %0d, expected SLVERR", resp));
    tap_read_status(status);
    if (!status[7]) fail($sformatf("TAP STATUS %h does not show the core reset", status));
    wait_drive();
    rst_n = 1'b1;
    wait_cycles(30);
    reg_expect("STATUS after core reset", REG_STATUS, 32'h0, 32'h7);
  endtask

  // Every stream is offered a beat through the edge at which the core units
  // take the reset, with results leaving, so a port that falls one edge late
  // hands over a beat that the monitor sees.
  task automatic reset_stream_edge();
    for (int trial = 0; trial < 3; trial++) begin
      ready_mode = READY_ALWAYS;
      for (int i = 0; i < 96; i++) begin
        push_header(make_key(16'(1 + i % 7), 16'h0031, 32'(i)), take_seq(), 0);
        push_entry(make_key(16'(1 + i % 7), 16'h0032, 32'(i)), 0);
      end
      wait_cycles(50 + 5 * trial);
      reset_edge_offers = '0;
      wait_drive();
      rst_n = 1'b0;
      wait_cycles(16);
      header_queue.delete();
      entry_queue.delete();
      rst_n = 1'b1;
      if (reset_edge_offers != 3'b111) begin
        fail($sformatf("trial %0d offered %b (header, entry, result ready) at the core reset edge", trial, reset_edge_offers));
      end
      quiesce();
      check_model_state();
    end
  endtask

  task automatic test_reset();
    settle_cycles = 1000;
    reset_alone_core();
    reset_alone_register();
    reset_alone_test();
    reset_register_reads();
    reset_stream_edge();
    check_model_state();
  endtask

  // ==========================================================================
  // Test: resets together and across crossings
  // ==========================================================================

  logic background_stop;

  task automatic background_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    while (!background_stop) begin
      axil_read(REG_HDR_COUNT + 12'(4 * random_below(RANDOM_TEST, 6)), 0, data, resp);
    end
  endtask

  task automatic background_tap();
    logic [63:0] data_out;
    tap_load_ir(IR_STATUS);
    while (!background_stop && !tap_abort) tap_dr(64'h0, TAP_STATUS_BITS, data_out);
  endtask

  task automatic check_after_reset();
    expect_register("STATUS", REG_STATUS, 32'h0, 32'h7);
    expect_tiles();
    expect_counters();
    expect_errors();
    expect_register("WITHDRAW_STATUS", REG_WITHDRAW_STATUS, 32'h0, 32'h7);
    wait_registers();
  endtask

  task automatic all_resets_from_random_state();
    logic [63:0] data_out;
    longint      stop_cycle;
    longint      released;
    traffic_stop    = 1'b0;
    background_stop = 1'b0;
    ready_mode      = READY_RANDOM;
    stop_cycle      = cycle + 300 + random_below(RANDOM_TEST, 1200);
    fork
      random_traffic(stop_cycle);
      background_registers();
      background_tap();
      begin
        wait_until_cycle(stop_cycle);
        axil_wait_drive();
        axil_abort = 1'b1;
        tap_abort  = 1'b1;
        rst_n      = 1'b0;
        axil_rst_n = 1'b0;
        tap_trst_n = 1'b0;
        background_stop = 1'b1;
        fork
          begin
            #(TAP_RESET_NS * 1ns);
            tap_tms    = 1'b1;
            tap_trst_n = 1'b1;
            tap_state  = TAP_RESET;
            tap_abort  = 1'b0;
            tap_accesses("after all resets");
          end
          begin
            wait_cycles(CORE_RESET_CYCLES - 1);
            axil_abort = 1'b0;
            ready_mode = READY_ALWAYS;
            release_core(1'b1, released);
            fork
              expect_core_accesses("after all resets", released);
              register_accesses("after all resets", released);
            join
          end
        join
      end
    join
    header_queue.delete();
    entry_queue.delete();
    axil_abort = 1'b0;
    tap_abort  = 1'b0;
    ready_mode = READY_ALWAYS;
    note($sformatf("all resets from cycle %0d", stop_cycle));

    // normal operation afterwards
    quiesce();
    check_after_reset();
    tap_reset_by_tms();
    tap_dr(64'h0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after all resets: %h", data_out[31:0]));
    tap_expect_status("after all resets", 16'h0000, 16'hFF7F);
    random_phase(600);
    check_model_state();
  endtask

  // Trial k asserts rst_n k cycles after the write is first offered.
  task automatic reset_across_command(input logic [11:0] addr, input logic [31:0] value, input int offset);
    longint     start;
    logic [1:0] resp;
    axil_wait_drive();
    start = cycle + 2;
    fork
      axil_write(addr, value, 4'hF, 0, 0, resp);
      begin
        wait_until_cycle(start + offset);
        rst_n = 1'b0;
        wait_cycles(16);
        rst_n = 1'b1;
      end
    join
    if (resp !== RESP_OKAY && resp !== RESP_SLVERR) fail($sformatf("write of %h across rst_n: response %0d", addr, resp));
    wait_cycles(30);
    check_after_reset();
  endtask

  // At the register reset entry the master gives up a transfer that is
  // partly done, since it will get no response, and keeps offering one that
  // has not been accepted yet.
  task automatic drop_at_register_entry();
    while (axil_reset_edges < RESET_PORT_EDGES) wait_sample();
    if (axil_write_in_flight || axil_read_in_flight) axil_abort = 1'b1;
    wait_cycles(4);
    axil_abort = 1'b0;
  endtask

  // The chosen resets fall in cycle at and are held for exactly their
  // minimum lengths, 16 clk edges and 8 axil_clk edges.
  task automatic resets_at(input longint at, input logic core, input logic register_side, output longint released);
    wait_until_cycle(at);
    if (core) rst_n = 1'b0;
    if (register_side) axil_rst_n = 1'b0;
    fork
      if (register_side) drop_at_register_entry();
      wait_cycles(CORE_RESET_CYCLES - 1);
    join
    wait_drive();
    released   = cycle;
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
  endtask

  // The write is first offered in cycle offered, and the resets fall offset
  // cycles later. An answered withdraw must have been carried out, unless the
  // core was reset after it. A dropped one may have been, but WITHDRAW_STATUS
  // and the list must then agree, so it never runs twice.
  task automatic withdraw_across_resets(input logic core, input logic register_side, input int offset);
    logic [63:0] key;
    int          slot;
    longint      offered;
    longint      released;
    logic [1:0]  resp;
    logic [31:0] status;
    logic        answered;
    logic        answered_late;

    key  = make_key(16'h0002, 16'h0C0C, 32'(offset + 100));
    slot = model_posted[2] % SLOTS;
    push_entry(key, 0);
    wait_streams_idle(100);
    wait_cycles(30);
    withdraw_slot(2, (slot + SLOTS / 2) % SLOTS);
    axil_wait_drive();
    offered = cycle + 10;
    fork
      begin
        wait_until_cycle(offered - 1);
        axil_write(REG_WITHDRAW, {19'h0, 3'd2, 10'(slot)}, 4'hF, 0, 0, resp);
      end
      resets_at(offered + offset, core, register_side, released);
    join
    wait_cycles(30);
    answered = axil_b_cycle >= offered;
    reg_read(REG_WITHDRAW_STATUS, status);

    // A dropped write leaves resp unknown, or random in a run from a random
    // start, so only the cycle of the response tells whether it came.
    if (core) begin
      answered_late = answered && resp === RESP_OKAY && axil_b_cycle > released;
      if (status[2:0] !== {1'b0, answered_late, 1'b0}) begin
        fail($sformatf("WITHDRAW across both resets at offset %0d (response %b): WITHDRAW_STATUS %h", offset, resp, status));
      end
      while (withdraw_expected_q.size() > 0) void'(withdraw_expected_q.pop_front());
      model_withdraw_done = answered_late;
      model_withdraw_live = 1'b0;
    end else begin
      if (answered && resp !== RESP_OKAY) fail($sformatf("WITHDRAW across axil_rst_n at offset %0d: response %0d", offset, resp));
      if (status[1:0] !== 2'b10) fail($sformatf("WITHDRAW across axil_rst_n at offset %0d: WITHDRAW_STATUS %h, expected done", offset, status));
      if (answered && !status[2]) fail($sformatf("WITHDRAW across axil_rst_n at offset %0d answered but not carried out", offset));
      if (withdraw_expected_q.size() > 0) begin
        void'(withdraw_expected_q.pop_front());
      end else if (status[2]) begin
        void'(model_withdraw(2, slot));
      end
      model_withdraw_done = 1'b1;
      model_withdraw_live = status[2];
    end

    push_header(key, take_seq(), 0);
    wait_streams_idle(100);
    wait_results(2000);
  endtask

  // A read of ENT_COUNT meets the resets in the same way. It returns the
  // count, or 0 where the core is reset, and only a register reset may drop it.
  task automatic read_across_resets(input logic core, input logic register_side, input int offset);
    longint      offered;
    longint      released;
    logic [31:0] count;
    logic [31:0] data;
    logic [1:0]  resp;

    push_entry(make_key(16'h0001, 16'h0C0C, 32'(offset + 100)), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    count = model_ent_count;
    axil_wait_drive();
    offered = cycle + 10;
    fork
      begin
        wait_until_cycle(offered - 1);
        axil_read(REG_ENT_COUNT, 0, data, resp);
      end
      resets_at(offered + offset, core, register_side, released);
    join
    if (axil_r_cycle < offered) begin
      if (!register_side) fail($sformatf("read across rst_n at offset %0d gets no response", offset));
    end else if (resp !== RESP_OKAY || !(data === count || (core && data === 32'h0))) begin
      fail($sformatf("read of ENT_COUNT across the resets (core %b, register %b) at offset %0d: %h response %0d, count %0d",
                     core, register_side, offset, data, resp, count));
    end
    wait_cycles(30);
  endtask

  // Offsets run from before the write is offered until after the core has
  // taken its command, so each reset meets every cycle of the crossing.
  task automatic crossing_resets();
    for (int offset = -8; offset < 10; offset++) begin
      withdraw_across_resets(1'b0, 1'b1, offset);
      withdraw_across_resets(1'b1, 1'b1, offset);
      read_across_resets(1'b1, 1'b0, offset);
      read_across_resets(1'b0, 1'b1, offset);
      read_across_resets(1'b1, 1'b1, offset);
    end
    check_model_state();
  endtask

  task automatic crossing_trials();
    logic [16:0] previous;
    longint      start;
    logic        mode;

    // WITHDRAW
    for (int offset = -2; offset < 10; offset++) begin
      push_entry(make_key(16'h0002, 16'h0001, 32'd1), 0);
      wait_streams_idle(100);
      wait_cycles(30);
      reset_across_command(REG_WITHDRAW, {19'h0, 3'd2, 10'd0}, offset);
      push_entry(make_key(16'h0002, 16'h0001, 32'd1), 0);
      wait_streams_idle(100);
      wait_cycles(30);
      withdraw_slot(2, 0);
    end

    // counter clear
    for (int offset = -2; offset < 10; offset++) begin
      push_entry(make_key(16'h0001, 16'h0001, 32'd1), 0);
      push_header(make_key(16'h0001, 16'h0001, 32'd1), take_seq(), 0);
      quiesce();
      reset_across_command(REG_CONTROL, 32'h1, offset);
      push_entry(make_key(16'h0001, 16'h0001, 32'd2), 0);
      push_entry(make_key(16'h0001, 16'h0001, 32'd3), 0);
      push_header(make_key(16'h0001, 16'h0001, 32'd3), take_seq(), 0);
      quiesce();
      check_counters();
    end

    // SCAN_CFG update, with rst_n from 4 cycles before the update edge
    tap_load_ir(IR_SCAN_CFG);
    mode = 1'b0;
    for (int offset = -4; offset < 8; offset++) begin
      mode             = !mode;
      tap_update_cycle = -1;
      fork
        begin
          logic [63:0] data_out;
          tap_dr({47'h0, make_scan_cfg(mode, RESET_PHASES)}, SCAN_CFG_BITS, data_out);
        end
        begin
          while (tap_state != TAP_UPDATE_DR) wait_drive();
          start = cycle + int'(11.0 / period_ns);
          wait_until_cycle(start + offset);
          rst_n = 1'b0;
          wait_cycles(16);
          rst_n = 1'b1;
        end
      join
      wait_cycles(30);
      reg_expect("STATUS.scan_mode after a SCAN_CFG update across rst_n", REG_STATUS, {30'h0, mode, 1'b0}, 32'h3);
      if (tap_update_cycle >= 0) note($sformatf("SCAN_CFG update at cycle %0d, rst_n from cycle %0d", tap_update_cycle, start + offset));
    end
    tap_write_scan_cfg(make_scan_cfg(1'b0, RESET_PHASES), previous);
    wait_cycles(30);
    reg_expect("STATUS.scan_mode", REG_STATUS, 32'h0, 32'h3);
    random_phase(600);
    check_model_state();
  endtask

  task automatic test_reset_all();
    settle_cycles = 1000;
    for (int trial = 0; trial < 3; trial++) all_resets_from_random_state();
    crossing_trials();
    crossing_resets();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic expect_response(input string what, input logic [1:0] resp, input logic [1:0] expected);
    if (resp !== expected) fail($sformatf("%s: response %0d, expected %0d", what, resp, expected));
  endtask

  task automatic csr_reset_values();
    logic [31:0] data;
    int          batch;
    reg_expect("ID", REG_ID, ID_VALUE, '1);
    reg_read(REG_CONFIG, data);
    batch = int'(data[7:0]);
    if (batch < 16 || batch > 28 || batch % 4 != 0) fail($sformatf("CONFIG %h: BATCH %0d", data, batch));
    if (data[11:8] != 4'(TILES)) fail($sformatf("CONFIG %h: TILES %0d", data, data[11:8]));
    if (int'(data[23:16]) != batch / 4) fail($sformatf("CONFIG %h: STAGES %0d", data, data[23:16]));
    if (int'(data[31:24]) != SCAN_CHAINS - 32) fail($sformatf("CONFIG %h: TOP_CHAINS %0d against %0d scan ports", data, data[31:24], SCAN_CHAINS));
    expect_register("CONTROL", REG_CONTROL, 32'h0, '1);
    expect_register("STATUS", REG_STATUS, 32'h0, 32'h7);
    expect_register("ERROR", REG_ERROR, 32'h0, 32'hFF07);
    expect_register("WITHDRAW_STATUS", REG_WITHDRAW_STATUS, 32'h0, 32'h7);
    expect_tiles();
    expect_counters();
    wait_registers();
  endtask

  task automatic csr_access_errors();
    logic [11:0] unmapped [13];
    logic [11:0] read_only [15];
    logic [31:0] data;
    logic [1:0]  resp;
    unmapped  = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h098, 12'h09C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_WITHDRAW_STATUS, REG_TILE_FREE, REG_TILE_FREE + 12'd28,
                  REG_TILE_POS, REG_TILE_POS + 12'd20, REG_HDR_COUNT, REG_RES_COUNT, REG_MATCH_COUNT,
                  REG_ENT_COUNT, REG_DROP_COUNT, REG_REFUSE_COUNT, REG_TILE_POS + 12'd28};
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], 0, data, resp);
      expect_response($sformatf("read of unmapped %h", unmapped[i]), resp, RESP_SLVERR);
      axil_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, resp);
      expect_response($sformatf("write to unmapped %h", unmapped[i]), resp, RESP_SLVERR);
    end
    foreach (read_only[i]) begin
      axil_write(read_only[i], 32'hFFFF_FFFF, 4'hF, 0, 0, resp);
      expect_response($sformatf("write to read-only %h", read_only[i]), resp, RESP_SLVERR);
    end
    expect_register("ID after writes", REG_ID, ID_VALUE, '1);
    expect_register("STATUS after writes", REG_STATUS, 32'h0, 32'h7);
    expect_register("WITHDRAW_STATUS after writes", REG_WITHDRAW_STATUS, 32'h0, 32'h7);
    expect_tiles();
    expect_counters();
    wait_registers();
  endtask

  task automatic csr_counters();
    logic [1:0] resp;
    for (int i = 0; i < 5; i++) push_entry(make_key(16'h0002, 16'h0001, 32'(i)), 0);
    push_entry(make_key(EMPTY_CONTEXT, 16'h0001, 32'd0), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    push_header(make_key(16'h0002, 16'h0001, 32'd0), take_seq(), 0);
    push_header(make_key(16'h0002, 16'h0001, 32'd1), take_seq(), 0);
    push_header(make_key(16'h0002, 16'h0001, 32'd99), take_seq(), 0);
    push_header(make_key(EMPTY_CONTEXT, 16'h0001, 32'd0), take_seq(), 0);
    check_model_state();

    // counter clear and wstrb
    axil_write(REG_CONTROL, 32'h1, 4'b1110, 0, 0, resp);
    expect_response("CONTROL with byte 0 masked", resp, RESP_OKAY);
    axil_write(REG_CONTROL, 32'hFFFF_FFFE, 4'hF, 0, 0, resp);
    expect_response("CONTROL other bits", resp, RESP_OKAY);
    wait_cycles(20);
    reg_expect("CONTROL", REG_CONTROL, 32'h0, '1);
    check_counters();
    axil_write(REG_CONTROL, 32'h1, 4'b0001, 0, 0, resp);
    expect_response("CONTROL clear", resp, RESP_OKAY);
    wait_cycles(20);
    reg_expect("CONTROL after clear", REG_CONTROL, 32'h0, '1);
    check_counters();
    push_header(make_key(16'h0002, 16'h0001, 32'd2), take_seq(), 0);
    check_model_state();
  endtask

  task automatic csr_error_bits();
    logic [1:0] resp;

    // refusals of a full tile
    for (int i = 0; i < SLOTS + 2; i++) push_entry(make_key(16'h0006, 16'h0006, 32'(i)), 0);
    check_model_state();

    // write one to clear
    axil_write(REG_ERROR, 32'h0, 4'hF, 0, 0, resp);
    expect_response("ERROR write of zero", resp, RESP_OKAY);
    check_errors();
    axil_write(REG_ERROR, 32'h1, 4'hF, 0, 0, resp);
    expect_response("ERROR clear of bit 0", resp, RESP_OKAY);
    check_errors();
    axil_write(REG_ERROR, 32'hFFFF, 4'b0001, 0, 0, resp);
    expect_response("ERROR clear of byte 0", resp, RESP_OKAY);
    check_errors();
    axil_write(REG_ERROR, 32'h4000, 4'b0010, 0, 0, resp);
    expect_response("ERROR clear of byte 1", resp, RESP_OKAY);
    check_errors();
    if (model_error != 16'h0) fail("ERROR model not empty after the clears");
  endtask

  task automatic csr_handshakes();
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0]  resp;
    logic [1:0]  read_resp;

    // AW and W in either order
    for (int order = 0; order < 3; order++) begin
      push_entry(make_key(EMPTY_CONTEXT, 16'h0001, 32'd0), 0);
      wait_streams_idle(100);
      wait_cycles(20);
      check_errors();
      axil_write(REG_ERROR, 32'h1, 4'hF, order, order, resp);
      expect_response($sformatf("ERROR clear in order %0d", order), resp, RESP_OKAY);
      check_errors();
    end
    axil_read(REG_ID, 3, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE) fail($sformatf("ID read with a late rready: %h response %0d", data, resp));

    // read and write together
    push_entry(make_key(EMPTY_CONTEXT, 16'h0001, 32'd0), 0);
    wait_streams_idle(100);
    wait_cycles(20);
    fork
      axil_write(REG_ERROR, 32'h1, 4'hF, 0, 0, resp);
      axil_read(REG_ERROR, 0, data, read_resp);
    join
    if (axil_ar_cycle == axil_aw_cycle && axil_ar_cycle == axil_w_cycle) begin
      if (!data[0] || read_resp !== RESP_OKAY) fail($sformatf("ERROR read with its own clear reads %h, expected the value before the write", data));
    end else begin
      note("the read and the write to ERROR were not accepted in one cycle");
    end
    check_errors();
    reg_read(REG_HDR_COUNT, count);
    fork
      axil_write(REG_CONTROL, 32'h1, 4'hF, 0, 0, resp);
      axil_read(REG_HDR_COUNT, 0, data, read_resp);
    join
    if (axil_ar_cycle == axil_aw_cycle && axil_ar_cycle == axil_w_cycle) begin
      if (data !== count) fail($sformatf("HDR_COUNT read with a counter clear reads %h, expected %h", data, count));
    end else begin
      note("the read of HDR_COUNT and the counter clear were not accepted in one cycle");
    end
    wait_cycles(20);
    check_counters();
  endtask

  task automatic csr_withdraw();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [31:0] seq;

    // live, claimed and empty slots
    for (int i = 0; i < 8; i++) push_entry(make_key(16'h0003, 16'h0033, 32'(i)), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    push_header(make_key(16'h0003, 16'h0033, 32'd1), take_seq(), 0);
    quiesce();
    withdraw_slot(3, 2);
    withdraw_slot(3, 1);
    withdraw_slot(3, 500);
    withdraw_slot(3, 0);
    withdraw_slot(3, 3);
    push_header(make_key(16'h0003, 16'h0033, 32'd2), take_seq(), 0);
    push_header(make_key(16'h0003, 16'h0033, 32'd4), take_seq(), 0);
    check_model_state();
    reg_expect("WITHDRAW after writes", REG_WITHDRAW, 32'h0, '1);

    // withdraw behind a scan
    send_and_wait(miss_key(6), seq);
    seq = take_seq();
    push_header(miss_key(6), seq, 0);
    wait_streams_idle(100);
    wait_cycles(20);
    axil_write(REG_WITHDRAW, {19'h0, 3'd6, 10'd10}, 4'hF, 0, 0, resp);
    expect_response("WITHDRAW during a scan", resp, RESP_OKAY);
    reg_read(REG_STATUS, data);
    if (!data[2]) fail($sformatf("STATUS %h does not show the waiting withdraw", data));
    reg_read(REG_WITHDRAW_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("WITHDRAW_STATUS %h during a scan, expected busy", status));
    axil_write(REG_WITHDRAW, {19'h0, 3'd6, 10'd11}, 4'hF, 0, 0, resp);
    expect_response("WITHDRAW while busy", resp, RESP_SLVERR);
    if (result_by_seq.exists(seq)) fail("the scan ended before the withdraw could be seen busy");
    wait_withdraw(status);
    if (status[2:0] !== 3'b110) fail($sformatf("WITHDRAW_STATUS %h after the scan, expected done and was_live", status));
    if (withdraw_expected_q.size() > 0) void'(withdraw_expected_q.pop_front());
    model_withdraw_done = 1'b1;
    model_withdraw_live = 1'b1;
    check_model_state();
  endtask

  function automatic logic [63:0] withdraw_key(int tile, int number);
    return make_key(16'h0D00 + 16'(tile), 16'h0D0D, 32'(number));
  endfunction

  localparam int WITHDRAW_FILLERS = 400;

  // Each trial writes WITHDRAW while a header scans the long list ahead of
  // its claim, so the withdraw must stay busy until the claim is done.
  // Trial 0 names the slot that the header claims, trial 1 a live slot.
  task automatic csr_withdraw_tiles();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  resp;
    logic [31:0] seq;
    int          slot;
    fresh_lists();
    for (int i = 0; i < 10 + WITHDRAW_FILLERS; i++) begin
      for (int t = 0; t < TILES; t++) push_entry(withdraw_key(t, (i < 10) ? i : 1000 + i), 0);
    end
    wait_streams_idle(4 * (10 + WITHDRAW_FILLERS) * TILES);
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) begin

      // inner word, tail word and a slot past the tail
      withdraw_slot(t, 5);
      withdraw_slot(t, 9 + WITHDRAW_FILLERS);
      withdraw_slot(t, 700);

      // against a queued claim
      for (int trial = 0; trial < 2; trial++) begin
        seq = take_seq();
        push_header(withdraw_key(t, 2 + trial), seq, 0);
        wait_streams_idle(100);
        wait_cycles(20);
        slot = 2 + 2 * trial;
        withdraw_begin(t, slot);
        reg_read(REG_WITHDRAW_STATUS, status);
        if (status[1:0] !== 2'b01) fail($sformatf("tile %0d: WITHDRAW_STATUS %h during a scan with a claim, expected busy", t, status));
        reg_read(REG_STATUS, data);
        if (!data[2]) fail($sformatf("tile %0d: STATUS %h during a scan with a claim, expected withdraw busy", t, data));
        axil_write(REG_WITHDRAW, {19'h0, 3'(t), 10'd8}, 4'hF, 0, 0, resp);
        expect_response("WITHDRAW while another waits for a claim", resp, RESP_SLVERR);
        if (result_by_seq.exists(seq)) fail($sformatf("tile %0d: the scan ended before the withdraw was seen busy", t));
        withdraw_end(t, slot);
      end

      // withdrawn entries stay out of reach
      push_header(withdraw_key(t, 4), take_seq(), 0);
      push_header(withdraw_key(t, 5), take_seq(), 0);
      push_header(withdraw_key(t, 6), take_seq(), 0);
      quiesce();
    end
    check_model_state();
  endtask

  // The first header scans alone and the next eleven gather behind it. Their
  // eleven claims outlast the store of their batch, so a header gathered
  // behind them requests its scan while the withdraw still waits for the
  // last claim, and the withdraw then runs in the gap before that grant.
  task automatic csr_withdraw_gap();
    logic [31:0] first;
    first = take_seq();
    push_header(withdraw_key(5, 1010), first, 0);
    for (int i = 1; i < 12; i++) push_header(withdraw_key(5, 1010 + i), take_seq(), 0);
    wait_result_of(first, 2000);
    withdraw_begin(5, 300);
    push_header(miss_key(5), take_seq(), 0);
    withdraw_end(5, 300);
    check_model_state();
  endtask

  // ==========================================================================
  // Withdraw limits for software
  // ==========================================================================

  function automatic logic [63:0] reuse_key(int number);
    return make_key(16'h0E04, 16'h0E0E, 32'(number));
  endfunction

  // Tile 4 is filled from slot 0 until its ring is exactly full, so posting 0
  // has 1,023 postings after it and slot 0 still names it. Once its word has
  // left the ring, posting 1,024 takes slot 0 and a withdraw of slot 0
  // removes that newer entry.
  task automatic withdraw_slot_reuse();
    fresh_lists();
    for (int i = 0; i < SLOTS; i++) push_entry(reuse_key(i), 0);
    wait_streams_idle(4 * SLOTS);
    wait_cycles(30);
    check_tiles();

    // at the limit
    withdraw_slot(4, 0);
    withdraw_slot(4, 0);
    for (int i = 1; i < 4; i++) push_header(reuse_key(i), take_seq(), 0);
    quiesce();
    check_tiles();

    // one posting past it
    push_entry(reuse_key(SLOTS), 0);
    wait_streams_idle(100);
    wait_cycles(30);
    withdraw_slot(4, 0);
    push_header(reuse_key(SLOTS), take_seq(), 0);
    push_header(reuse_key(4), take_seq(), 0);
    check_model_state();
  endtask

  localparam int HELD_WITHDRAWS = 1020;

  // The header stream stays stalled, so only the entries are waited for.
  task automatic wait_entries_idle(input int limit);
    longint start;
    start = cycle;
    while ((entry_queue.size() > 0 || entry_busy) && cycle - start < limit) wait_drive();
    if (entry_busy) fail($sformatf("entries not idle after %0d cycles", limit));
    wait_cycles(30);
  endtask

  // Tile 6 starts empty and is stalled with m_res held, so its gathered
  // headers wait behind a batch in its result phase with horizon 0. The
  // tile then posts 1,024 entries that match them, 1,020 of these are
  // withdrawn, and 1,020 more are posted, which takes the posting count to
  // 2,044. The waiting headers must still get no-match.
  task automatic withdraw_held_results();
    fresh_lists();
    stall_tile(6);
    for (int i = 0; i < SLOTS; i++) push_entry(miss_key(6), 0);
    wait_entries_idle(4 * SLOTS);
    for (int slot = 0; slot < HELD_WITHDRAWS; slot++) withdraw_slot(6, slot);
    wait_cycles(30);
    for (int i = 0; i < HELD_WITHDRAWS; i++) push_entry(miss_key(6), 0);
    wait_entries_idle(4 * SLOTS);
    check_tiles();
    ready_mode = READY_ALWAYS;
    check_model_state();
    fresh_lists();
  endtask

  task automatic test_csr();
    settle_cycles = 300;
    csr_reset_values();
    csr_access_errors();
    csr_counters();
    csr_error_bits();
    csr_handshakes();
    csr_withdraw();
    csr_withdraw_tiles();
    csr_withdraw_gap();
    withdraw_slot_reuse();
    withdraw_held_results();
    withdraw_held_stream();
  endtask

  // ==========================================================================
  // Withdraws with the result stream held
  // ==========================================================================

  localparam int HELD_LIST      = 400;
  localparam int HELD_LATE      = 600;
  localparam int HELD_GAP       = 300;
  localparam int HELD_SHORT_RUN = 256;
  localparam int HELD_STUCK     = 2000;

  // A tile that waits behind held results has no scan running and no grant
  // owed, so a withdraw waits at most for its append queue and one
  // read-modify-write. The bound adds the command crossing and the polls.
  localparam int HELD_DONE_CYCLES = 64;

  // Even headers claim entries spread over the list and odd ones miss.
  function automatic logic [63:0] held_header_key(int tile, int number);
    return (number % 2 == 0) ? latency_key(tile, 8 * number + 3) : miss_key(tile);
  endfunction

  task automatic held_list(input int tile);
    fresh_lists();
    for (int i = 0; i < HELD_LIST; i++) push_entry(latency_key(tile, i), 0);
    wait_streams_idle(4 * HELD_LIST);
    wait_cycles(30);
  endtask

  // A withdraw still busy HELD_DONE_CYCLES after its write response is left
  // to the caller, with done low.
  task automatic held_withdraw(input int tile, input int slot, inout int worst, output logic done);
    logic [31:0] status;
    logic [1:0]  resp;
    longint      written;
    axil_write(REG_WITHDRAW, {19'h0, 3'(tile), 10'(slot)}, 4'h3, 0, 0, resp);
    expect_response($sformatf("WITHDRAW of tile %0d slot %0d with m_res held", tile, slot), resp, RESP_OKAY);
    written = axil_b_cycle;
    do begin
      reg_read(REG_WITHDRAW_STATUS, status);
    end while (status[0] && axil_r_cycle - written < HELD_DONE_CYCLES);
    done = !status[0];
    if (!done) begin
      fail($sformatf("tile %0d: withdraw of slot %0d still busy %0d cycles after its write with m_res held, WITHDRAW_STATUS %h",
                     tile, slot, axil_r_cycle - written, status));
      return;
    end
    if (axil_r_cycle - written > worst) worst = int'(axil_r_cycle - written);
    withdraw_end(tile, slot);
  endtask

  // Live entries of the list go first. Entries posted while held follow,
  // every second one withdrawn, and the rest are withdrawn slots again.
  task automatic held_withdraws(input int tile, input int count);
    int          worst;
    int          total;
    int          live;
    int          slot;
    int          first_late;
    int          withdrawn_q [$];
    logic        done;
    logic [31:0] status;
    longint      start;

    worst = 0;
    total = 0;
    live  = 0;
    done  = 1'b1;

    // live entries of the list
    for (int p = model_head[tile]; p < model_posted[tile] && total < count && done; p++) begin
      if (model_state[tile][p % POS_RANGE] == SLOT_LIVE) begin
        slot = p % SLOTS;
        held_withdraw(tile, slot, worst, done);
        if (done && model_withdraw_live) live++;
        withdrawn_q.push_back(slot);
        total++;
      end
    end

    // late entries past every waiting horizon
    if (total < count && done) begin
      first_late = model_posted[tile];
      for (int i = 0; i < HELD_LATE; i++) push_entry(miss_key(tile), 0);
      wait_entries_idle(4 * HELD_LATE);
      for (int p = first_late; p < model_posted[tile] && total < count && done; p += 2) begin
        slot = p % SLOTS;
        held_withdraw(tile, slot, worst, done);
        if (done && model_withdraw_live) live++;
        withdrawn_q.push_back(slot);
        total++;
      end
    end

    // withdrawn slots and the next free slot
    for (int i = 0; total < count && done; i++) begin
      slot = (total == count - 1) ? model_posted[tile] % SLOTS : withdrawn_q[i % withdrawn_q.size()];
      held_withdraw(tile, slot, worst, done);
      if (done && model_withdraw_live) live++;
      total++;
    end

    if (done) begin
      note($sformatf("tile %0d: %0d withdraws with m_res held, %0d of them live, each done within %0d cycles of its write response",
                     tile, total, live, worst));
      return;
    end

    // stuck withdraw
    start = cycle;
    do begin
      reg_read(REG_WITHDRAW_STATUS, status);
    end while (status[0] && cycle - start < HELD_STUCK);
    if (status[0]) begin
      note($sformatf("tile %0d: withdraw %0d of %0d still busy %0d cycles after its write, m_res held all along",
                     tile, total, count, cycle - axil_b_cycle));
    end
    ready_mode = READY_ALWAYS;
    start      = cycle;
    withdraw_end(tile, slot);
    note($sformatf("tile %0d: withdraw done %0d cycles after m_res_tready rose", tile, cycle - start));
  endtask

  // A lone miss scans the 100 words, the second group gathers behind it,
  // and the third group is sent once the lone result is on the held port,
  // so it forms a batch of its own.
  task automatic held_case(input int tile, input int second, input int third, input int count);
    longint start;

    held_list(tile);
    ready_mode = READY_NEVER;

    // lone miss and the batch behind it
    push_lone_miss(tile);
    for (int k = 0; k < second; k++) push_header(held_header_key(tile, k), take_seq(), 0);
    wait_streams_idle(200);

    // third batch
    start = cycle;
    while (!m_res_tvalid && cycle - start < 400) wait_sample();
    if (!m_res_tvalid) fail($sformatf("tile %0d: no result offered 400 cycles after the lone miss", tile));
    for (int k = 0; k < third; k++) push_header(latency_key(tile, HELD_LIST - 1 - k), take_seq(), 0);
    wait_streams_idle(200);

    wait_cycles(HELD_GAP);
    note($sformatf("tile %0d: 1, %0d and %0d headers sent with m_res held", tile, second, third));
    held_withdraws(tile, count);
    ready_mode = READY_ALWAYS;
    check_model_state();
  endtask

  task automatic held_stall_case(input int tile, input int count);
    held_list(tile);
    stall_tile(tile);
    wait_cycles(HELD_GAP);
    note($sformatf("tile %0d: headers sent until s_hdr_tready fell with m_res held", tile));
    held_withdraws(tile, count);
    ready_mode = READY_ALWAYS;
    check_model_state();
  endtask

  task automatic withdraw_held_stream();
    held_case(2, 16, 1, HELD_WITHDRAWS);
    held_case(5, 20, 1, HELD_SHORT_RUN);
    held_case(3, 24, 1, HELD_SHORT_RUN);
    held_case(1, 16, 4, HELD_SHORT_RUN);
    held_stall_case(6, HELD_SHORT_RUN);
  endtask

  // ==========================================================================
  // Test: TAP and test data registers
  // ==========================================================================

  task automatic tap_expect_idcode(input string what);
    logic [63:0] data_out;
    tap_dr(64'h0, 32, data_out);
    if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %h", what, data_out[31:0]));
  endtask

  task automatic tap_expect_bypass(input logic [3:0] instruction);
    logic [63:0] data_out;
    logic [15:0] pattern;
    pattern = 16'hA5C3;
    tap_load_ir(instruction);
    tap_dr({48'h0, pattern}, 16, data_out);
    if (data_out[15:0] !== {pattern[14:0], 1'b0}) begin
      fail($sformatf("IR %h: DR out %h for %h, expected a one-bit BYPASS delay", instruction, data_out[15:0], pattern));
    end
  endtask

  task automatic tap_expect_previous(input logic [16:0] written, input logic [16:0] expected);
    logic [16:0] previous;
    tap_write_scan_cfg(written, previous);
    if (previous !== expected) fail($sformatf("SCAN_CFG reads back %h, expected %h", previous, expected));
  endtask

  // IR scan through Pause-IR, then an IDCODE scan through Pause-DR. Each
  // pause sits between two halves of the shift, so a lost or repeated bit
  // shows in the captured values.
  task automatic tap_pause_scans();
    tap_request_t request;
    logic [95:0]  tdo_bits;
    logic [31:0]  idcode;
    logic [3:0]   captured;
    logic [63:0]  data_out;

    request.tms     = '0;
    request.tdi     = '0;
    request.tms[0]  = 1'b1;
    request.tms[1]  = 1'b1;
    request.tms[5]  = 1'b1;
    request.tms[8]  = 1'b1;
    request.tms[11] = 1'b1;
    request.tms[12] = 1'b1;
    request.tdi[4]  = IR_IDCODE[0];
    request.tdi[5]  = IR_IDCODE[1];
    request.tdi[10] = IR_IDCODE[2];
    request.tdi[11] = IR_IDCODE[3];
    request.length  = 14;
    tap_run(request, tdo_bits);
    captured = {tdo_bits[11], tdo_bits[10], tdo_bits[5], tdo_bits[4]};
    if (captured !== IR_CAPTURE) fail($sformatf("IR captures %b across Pause-IR", captured));

    request.tms     = '0;
    request.tdi     = '0;
    request.tms[0]  = 1'b1;
    request.tms[12] = 1'b1;
    request.tms[15] = 1'b1;
    request.tms[38] = 1'b1;
    request.tms[39] = 1'b1;
    request.length  = 41;
    tap_run(request, tdo_bits);
    idcode = {tdo_bits[38:17], tdo_bits[12:3]};
    if (idcode !== IDCODE_VALUE) fail($sformatf("IDCODE %h across Pause-DR", idcode));

    // Capture-DR and Capture-IR straight to Exit1 shift nothing. The IR then
    // updates to its capture value, which selects BYPASS.
    tap_steps(96'b01_1011_1101, 96'h0, 10);
    tap_dr(64'h0000_0000_0000_A5C3, 16, data_out);
    if (data_out[15:0] !== 16'h4B86) fail($sformatf("DR out %h after an empty IR scan, expected BYPASS", data_out[15:0]));
  endtask

  task automatic test_tap();
    logic [16:0] previous;
    logic [3:0]  captured;
    logic [63:0] data_out;
    logic        done;

    // IDCODE after reset, IR capture, BYPASS
    tap_expect_idcode("after tap_trst_n");
    tap_ir(IR_BYPASS, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("IR captures %b", captured));
    tap_expect_bypass(IR_BYPASS);
    tap_expect_bypass(4'h0);
    tap_expect_bypass(4'h2);
    tap_expect_bypass(4'h7);
    tap_expect_bypass(4'hA);
    tap_expect_bypass(4'hE);

    // Test-Logic-Reset by TMS, also from inside Shift-DR
    tap_load_ir(IR_IDCODE);
    tap_expect_idcode("with IDCODE loaded");
    tap_load_ir(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset");
    tap_load_ir(IR_BYPASS);
    tap_steps(96'b00_0001, 96'b11_1000, 6);
    tap_reset_by_tms();
    tap_expect_idcode("after Test-Logic-Reset from Shift-DR");

    // Pause states and empty scans
    tap_load_ir(IR_BYPASS);
    tap_pause_scans();

    // SCAN_CFG write and read-back, STATUS of each phase setting
    done         = 1'b0;
    traffic_stop = 1'b0;
    fork
      begin
        random_phase(100000);
      end
      begin
        tap_write_scan_cfg(make_scan_cfg(1'b0, FALLING_PHASES), previous);
        tap_expect_previous(make_scan_cfg(1'b0, 16'h0000), make_scan_cfg(1'b0, FALLING_PHASES));
        tap_expect_previous(make_scan_cfg(1'b0, RESET_PHASES), make_scan_cfg(1'b0, 16'h0000));
        tap_expect_status("reset phases", phase_status(RESET_PHASES), 16'hFFFF);
        tap_expect_previous(make_scan_cfg(1'b0, FALLING_PHASES), make_scan_cfg(1'b0, RESET_PHASES));
        tap_expect_status("falling phases", phase_status(FALLING_PHASES), 16'hFFFF);
        tap_write_scan_cfg(make_scan_cfg(1'b0, 16'h0000), previous);
        tap_expect_status("equal phases", phase_status(16'h0000), 16'h0004);
        tap_write_scan_cfg(make_scan_cfg(1'b1, RESET_PHASES), previous);
        tap_expect_status("scan_mode in capture", 16'h0001, 16'hFFFF);
        reg_expect("STATUS.scan_mode", REG_STATUS, 32'h2, 32'h7);
        tap_write_scan_cfg(make_scan_cfg(1'b0, RESET_PHASES), previous);
        tap_expect_status("scan_mode off", 16'h0000, 16'hFFFF);
        reg_expect("STATUS.scan_mode off", REG_STATUS, 32'h0, 32'h7);
        traffic_stop = 1'b1;
      end
    join
    ready_mode = READY_ALWAYS;

    // core reset through the TAP
    quiesce();
    fork
      begin
        wait_drive();
        rst_n = 1'b0;
        while (!done) wait_drive();
        rst_n = 1'b1;
      end
      begin
        tap_load_ir(IR_STATUS);
        tap_dr(64'h0, TAP_STATUS_BITS, data_out);
        if (!data_out[7]) fail($sformatf("TAP STATUS %h does not show the core reset", data_out[15:0]));
        done = 1'b1;
      end
    join

    // TRST in the middle of an IR scan
    tap_write_scan_cfg(make_scan_cfg(1'b0, FALLING_PHASES), previous);
    tap_steps(96'b0_0011, 96'b1_0000, 5);
    #(3.7ns);
    tap_trst(40ns);
    tap_steps(96'b0, 96'b0, 1);
    tap_expect_idcode("after tap_trst_n in Shift-IR");
    tap_expect_status("SCAN_CFG after tap_trst_n", 16'h0000, 16'hFF7F);
    wait_cycles(30);
    random_phase(800);
    check_model_state();
  endtask

  // ==========================================================================
  // Test: scan shift
  // ==========================================================================

  localparam int QUIET_CYCLES = 8;

  // No stream transfer is offered from the rise of scan_en until the quiet
  // window after its fall has closed, four cycles of margin included. A read
  // of ID is offered in the first axil_clk cycle after the window. It is
  // queued at a sample point, so the reader takes it at the next axil_clk
  // drive point, which lies after the window's last edge.
  task automatic scan_en_pulse(input int length);
    logic [31:0] data;
    logic [1:0]  resp;
    stream_pause = 1'b1;
    while (header_busy || entry_busy) wait_drive();
    ready_pause = 1'b1;
    wait_cycles(2);
    scan_en = 1'b1;
    wait_cycles(length);
    scan_en = 1'b0;
    wait_cycles(QUIET_CYCLES);
    #((sample_ps - drive_ps) * 1ps);
    axil_read(REG_ID, 0, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE) fail($sformatf("ID read after a scan_en pulse of %0d cycles: %h response %0d", length, data, resp));
    wait_cycles(4);
    ready_pause  = 1'b0;
    stream_pause = 1'b0;
  endtask

  // Pulses of scan_en shorter than the quiet window open no gate, so no
  // flop takes chain data and traffic goes on as if nothing happened.
  task automatic capture_pulses();
    longint stop_cycle;
    int     pulses;
    traffic_header_percent = 40;
    traffic_entry_percent  = 45;
    traffic_free_margin    = 100;
    ready_percent          = 70;
    traffic_stop           = 1'b0;
    ready_mode             = READY_RANDOM;
    stop_cycle             = cycle + 3000;
    pulses                 = 0;
    fork
      random_traffic(stop_cycle);
      begin
        wait_cycles(300);
        while (cycle < stop_cycle - 150) begin
          scan_en_pulse(2 + random_below(RANDOM_TEST, QUIET_CYCLES - 2));
          pulses++;
          wait_cycles(30 + random_below(RANDOM_TEST, 50));
        end
      end
    join
    ready_mode = READY_ALWAYS;
    note($sformatf("%0d scan_en pulses in capture", pulses));
    check_model_state();
  endtask

  task automatic test_shift();
    logic [16:0] previous;
    logic [15:0] status;
    int          shift_cycles;
    longint      released;

    tap_write_scan_cfg(make_scan_cfg(1'b1, RESET_PHASES), previous);
    wait_cycles(50);
    reg_expect("STATUS.scan_mode", REG_STATUS, 32'h2, 32'h7);
    capture_pulses();
    quiesce();

    // Output checks stop while chains shift, because the shifted data
    // reaches every scanned flop. Both logic resets restore them.
    streams_checked = 1'b0;
    axil_checked    = 1'b0;
    wait_drive();
    scan_en      = 1'b1;
    shift_cycles = 0;
    fork
      begin
        repeat (3200) begin
          wait_drive();
          scan_in = SCAN_CHAINS'({random_next(RANDOM_TEST), random_next(RANDOM_TEST)});
          shift_cycles++;
        end
      end
      begin
        wait_cycles(100);
        // Only se is judged, since the scan_mode synchronizer's second
        // stage may sit on a chain.
        tap_read_status(status);
        if (status[1] !== 1'b1) fail($sformatf("TAP STATUS %h in shift, expected se", status));

        // The phase logic takes this setting only once se has fallen.
        tap_write_scan_cfg(make_scan_cfg(1'b1, FALLING_PHASES), previous);
        if (previous !== make_scan_cfg(1'b1, RESET_PHASES)) fail($sformatf("SCAN_CFG reads back %h in shift", previous));

        // The shift constraints cut setup to scan flop data inputs, gate
        // enables and bank inputs on se staying high to the end of shift.
        tap_read_status(status);
        if (status[1] !== 1'b1) fail($sformatf("TAP STATUS %h at the end of shift, expected se", status));
      end
    join
    wait_drive();
    scan_en = 1'b0;
    scan_in = '0;
    note($sformatf("%0d shift cycles with random scan_in", shift_cycles));

    // second shift on the setting written in shift
    wait_cycles(16);
    tap_expect_status("capture after a phase write in shift", phase_status(FALLING_PHASES) | 16'h0001, 16'hFF7F);
    wait_drive();
    scan_en = 1'b1;
    repeat (400) begin
      wait_drive();
      scan_in = SCAN_CHAINS'({random_next(RANDOM_TEST), random_next(RANDOM_TEST)});
    end
    wait_drive();
    scan_en = 1'b0;
    scan_in = '0;

    // back to functional mode, with both resets at their minimum lengths
    // and the ports judged from the reset entry on
    wait_cycles(16);
    tap_write_scan_cfg(make_scan_cfg(1'b0, RESET_PHASES), previous);
    wait_cycles(20);
    axil_wait_drive();
    streams_checked = 1'b1;
    axil_checked    = 1'b1;
    rst_n           = 1'b0;
    axil_rst_n      = 1'b0;
    wait_cycles(CORE_RESET_CYCLES - 1);
    release_core(1'b1, released);
    fork
      expect_core_accesses("after shift", released);
      register_accesses("after shift", released);
    join
    quiesce();
    tap_expect_status("after shift", 16'h0000, 16'hFFFF);
    reg_expect("ID after shift", REG_ID, ID_VALUE, '1);
    check_after_reset();
    random_phase(1000);
    check_model_state();
  endtask

  // ==========================================================================
  // Test processes
  // ==========================================================================

  logic test_started  = 1'b0;
  logic test_finished = 1'b0;

  // Each test has its own process, which keeps every simulation coroutine
  // small enough for the C++ compiler.
  initial begin : workload_process
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin : latency_process
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin : random_process
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin : order_process
    wait (test_started);
    if (test_name == "order") begin
      test_order();
      test_finished = 1'b1;
    end
  end

  initial begin : cases_process
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin : full_process
    wait (test_started);
    if (test_name == "full") begin
      test_full();
      test_finished = 1'b1;
    end
  end

  initial begin : reset_process
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      test_finished = 1'b1;
    end
  end

  initial begin : reset_all_process
    wait (test_started);
    if (test_name == "reset_all") begin
      test_reset_all();
      test_finished = 1'b1;
    end
  end

  initial begin : csr_process
    wait (test_started);
    if (test_name == "csr") begin
      test_csr();
      test_finished = 1'b1;
    end
  end

  initial begin : tap_process
    wait (test_started);
    if (test_name == "tap") begin
      test_tap();
      test_finished = 1'b1;
    end
  end

  initial begin : shift_process
    wait (test_started);
    if (test_name == "shift") begin
      test_shift();
      test_finished = 1'b1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_monitor();
    forever begin
      wait_sample();
      if (!axil_clk) axil_monitor_step();
      stream_monitor_step();
    end
  endtask

  task automatic run_watchdog();
    wait_until_cycle(watchdog_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    finish_run();
  endtask

  initial begin : main
    clk            = 1'b0;
    axil_clk       = 1'b0;
    tap_tck        = 1'b0;
    rst_n          = 1'b0;
    axil_rst_n     = 1'b0;
    tap_trst_n     = 1'b0;
    s_hdr_tvalid   = 1'b0;
    s_hdr_tdata    = '0;
    s_ent_tvalid   = 1'b0;
    s_ent_tdata    = '0;
    m_res_tready   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    tap_tms        = 1'b1;
    tap_tdi        = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    cycle               = 0;
    error_count         = 0;
    header_busy         = 1'b0;
    entry_busy          = 1'b0;
    header_taken        = 1'b0;
    entry_taken         = 1'b0;
    header_strict       = 1'b0;
    entry_strict        = 1'b0;
    header_idle         = 0;
    entry_idle          = 0;
    header_accept_cycle = 0;
    entry_accept_cycle  = 0;
    idle_garbage        = 1'b0;
    stream_pause        = 1'b0;
    ready_pause         = 1'b0;
    ready_mode          = READY_NEVER;
    ready_percent       = 70;
    ready_stall         = 0;
    ready_budget        = 0;
    streams_checked     = 1'b1;
    core_reset_age      = 0;
    core_reset_edges    = 0;
    axil_reset_edges    = 0;
    axil_entry_edges    = POWER_UP_AXIL_EDGES;
    reset_edge_offers   = '0;
    result_hold         = 1'b0;
    result_hold_data    = '0;
    results_total       = 0;
    matched_total       = 0;
    headers_total       = 0;
    entries_total       = 0;
    file_mode           = 1'b0;
    record_bursts       = 1'b0;
    axil_checked        = 1'b1;
    axil_abort          = 1'b0;
    axil_reset_age      = 0;
    axil_b_hold         = 1'b0;
    axil_b_hold_resp    = '0;
    axil_r_hold         = 1'b0;
    axil_r_hold_data    = '0;
    axil_aw_count       = 0;
    axil_w_count        = 0;
    axil_b_count        = 0;
    axil_ar_count       = 0;
    axil_r_count        = 0;
    axil_write_addr     = '0;
    axil_write_data     = '0;
    axil_write_strb     = '0;
    axil_aw_cycle       = 0;
    axil_w_cycle        = 0;
    axil_ar_cycle       = 0;
    axil_b_cycle        = 0;
    axil_r_cycle        = 0;
    axil_write_in_flight = 1'b0;
    axil_read_in_flight  = 1'b0;
    tap_state           = TAP_RESET;
    tap_checked         = 1'b1;
    tap_abort           = 1'b0;
    tap_update_cycle    = -1;
    tap_issued          = 0;
    register_checker_busy = 1'b0;
    tap_done            = 0;
    axil_writes_issued  = 0;
    axil_writes_done    = 0;
    axil_reads_issued   = 0;
    axil_reads_done     = 0;
    next_seq            = 32'h0000_0100;
    traffic_stop        = 1'b0;
    traffic_header_percent = 35;
    traffic_entry_percent  = 45;
    traffic_free_margin    = 100;
    settle_cycles       = 1000;
    background_stop     = 1'b0;
    withdraws_running   = 1'b0;
    latency_worst       = 0;
    for (int t = 0; t < TILES; t++) last_result_cycle[t] = 0;
    model_clear();

    // plusargs, period_ns last
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    drive_ps  = period_ps / 10;
    sample_ps = period_ps * 4 / 10;
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1) + 64'h2545_F491_4F6C_DD1D * 64'(i + 1);
    end
    context_pool = '{16'h0001, 16'h0009, 16'h0011, 16'h1001, 16'h0002, 16'h000A,
                     16'h0003, 16'h0004, 16'h0005, 16'h0006, 16'h0007, 16'h0000};

    $display("NOTE test %s seed %0d period %0d ps", test_name, seed, period_ps);
    case (test_name)
      "workload":  watchdog_cycles = 40000;
      "latency":   watchdog_cycles = 40000;
      "random":    watchdog_cycles = 30000;
      "order":     watchdog_cycles = 80000;
      "cases":     watchdog_cycles = 200000;
      "full":      watchdog_cycles = 80000;
      "reset":     watchdog_cycles = 60000;
      "reset_all": watchdog_cycles = 160000;
      "csr":       watchdog_cycles = 150000;
      "tap":       watchdog_cycles = 80000;
      "shift":     watchdog_cycles = 40000;
      default: begin
        watchdog_cycles = 1000;
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    fork
      run_core_clock();
      run_test_clock();
      run_header_driver();
      run_entry_driver();
      run_ready_driver();
      run_monitor();
      run_axil_writer();
      run_axil_reader();
      run_register_checker();
      run_tap_server();
      run_watchdog();
    join_none

    // power-up resets
    case (test_name)
      "reset":     power_up_staggered();
      "reset_all": power_up_together();
      default:     power_up();
    endcase

    test_started = 1'b1;
    while (!test_finished) wait_drive();
    if (pending_results() > 0) fail($sformatf("%0d results outstanding at the end", pending_results()));
    finish_run();
  end

endmodule
