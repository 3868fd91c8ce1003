// ----------------------------------------------------------------------------
// mpv_tb.sv  Self-checking testbench of the verifier slice
// ----------------------------------------------------------------------------

module mpv_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int  MAX_BEATS      = 32768;
  localparam int  MAX_WORDS      = 4096;
  localparam real NOC_PERIOD_NS  = 0.8333;
  localparam int  MAX_CYCLES     = 200000;
  localparam int  PROGRESS_LIMIT = 40000;
  localparam int  DRAIN_CYCLES   = 400;
  localparam int  ERROR_LIMIT    = 20;

  // Control bits of a case line, above in_tdata
  localparam int  CTRL_LAST      = 256 + 2;
  localparam int  CTRL_ITEM      = 256 + 4;
  localparam int  CTRL_BATCH     = 256 + 5;
  localparam int  CTRL_VALID     = 256 + 31;

  // Actions before an item
  localparam int  ACT_NONE               = 0;
  localparam int  ACT_IDLE_CORE_RESET    = 1;
  localparam int  ACT_SWEEP_CORE_RESET   = 2;
  localparam int  ACT_RANDOM_CORE_RESETS = 3;
  localparam int  ACT_RANDOM_NOC_RESETS  = 4;
  localparam int  ACT_RANDOM_BOTH_RESETS = 5;
  localparam int  ACT_IDLE_BOTH_RESETS   = 6;
  localparam int  ACT_STOP_RESETS        = 7;
  localparam int  ACT_WAIT_IDLE          = 8;
  localparam int  ACT_HOLD_READY         = 9;
  localparam int  ACT_PHASE_RESET        = 10;

  // Reset phase sweep
  localparam int  PHASE_TRACE     = 1024;
  localparam int  PHASE_BIAS      = 4;
  localparam int  PHASE_REFERENCE = 'h7FFF;
  localparam int  PHASE_HOLD      = 16;
  localparam int  PHASE_BATCHES   = 2;

  // res_tready patterns
  localparam int  READY_ALWAYS   = 0;
  localparam int  READY_RANDOM   = 1;
  localparam int  READY_STALLS   = 2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_noc    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_noc_n  = 1'b0;
  logic [255:0] in_tdata   = '0;
  logic [1:0]   in_tuser   = '0;
  logic         in_tlast   = 1'b0;
  logic         in_tvalid  = 1'b0;
  logic         in_tready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [287:0] pt_in      = '0;
  logic [287:0] pt_out;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  mpv dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_tdata   (in_tdata),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .clk_noc    (clk_noc),
    .rst_noc_n  (rst_noc_n),
    .pt_in      (pt_in),
    .pt_out     (pt_out),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Run settings
  string           test;
  int              seed                = 0;
  real             core_period         = 0.9375;
  int              gap_percent         = 0;
  int              ready_mode          = READY_ALWAYS;
  int              ready_percent       = 100;
  bit              workload            = 1'b0;
  int              errors              = 0;

  // Case
  logic [287:0]    beats [MAX_BEATS];
  logic [83:0]     words [MAX_WORDS];
  int              beat_count          = 0;
  int              word_count          = 0;
  int              batch_items         = 0;

  // Core reset, counted in clk_core edges
  int              cycle               = 0;
  int              low_run             = 0;
  bit              releasing           = 1'b0;
  int              since_release       = 0;
  bit              ready_after_release = 1'b0;
  bit              quiet               = 1'b0;
  bit              powered             = 1'b0;
  int              core_resets         = 0;
  bit              release_exact       = 1'b0;

  // Ingress
  int              beat_index          = 0;
  bit              offering            = 1'b0;
  int              gap_left            = 0;
  bit              item_begun          = 1'b0;
  int              started_batches     = 0;
  int              first_beat_cycle    = -1;
  bit              hold_through_reset  = 1'b0;

  // Results
  int              expected_index      = 0;
  int              words_checked       = 0;
  int              words_lost          = 0;
  longint unsigned nodes_total         = 0;
  int              last_word_cycle     = 0;
  bit              result_pending      = 1'b0;
  logic [63:0]     pending_word        = '0;
  int              ready_span          = 0;
  bit              ready_block         = 1'b0;
  bit              case_ready          = 1'b0;

  // Actions and end of run
  int              sync_request        = 0;
  int              sync_ack            = 0;
  bit              sync_open           = 1'b0;
  int              action_cleared      = -1;
  int              sync_action         = ACT_NONE;
  int              sync_argument       = 0;
  bit              driver_done         = 1'b0;
  bit              draining            = 1'b0;
  int              last_progress       = 0;

  // Fabric domain
  logic [3:0]      noc_reset_history   = '0;
  logic [287:0]    pt_history [2]      = '{default: '0};
  int              noc_samples         = 0;
  bit              noc_cleared         = 1'b0;
  int              noc_resets          = 0;
  int              pt_checked          = 0;

  // Reset pulses
  realtime         core_edge_time      = 0.0;
  realtime         noc_edge_time       = 0.0;
  bit              random_core_resets  = 1'b0;
  bit              random_noc_resets   = 1'b0;
  bit              random_both_resets  = 1'b0;
  bit              core_pulse_busy     = 1'b0;
  bit              noc_pulse_busy      = 1'b0;

  // Reset phase sweep, per hold mode
  bit              phase_active        = 1'b0;
  bit              phase_mode          = 1'b0;
  bit              phase_recording     = 1'b0;
  bit              phase_reset_seen    = 1'b0;
  int              phase_edge          = 0;
  int              phase_first         = 0;
  int              phase_batches       = 0;
  bit              phase_ready [2][PHASE_TRACE];
  bit              phase_valid [2][PHASE_TRACE];
  int              phase_end [2]       = '{-1, -1};
  int              phase_release       = PHASE_TRACE;
  bit              phase_covered [2]   = '{1'b0, 1'b0};
  int              phase_sweeps        = 0;

  // --------------------------------------------------------------------------
  // Messages and end of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    int  cycles;
    real per_node;
    $display("test %s: %0d of %0d words checked, %0d lost to %0d core resets, %0d beats, %0d cycles",
             test, words_checked, word_count, words_lost, core_resets, beat_index, cycle);
    $display("test %s: %0d pass-through words checked over %0d fabric resets", test, pt_checked, noc_resets);
    if (errors == 0 && workload) begin
      cycles   = last_word_cycle - first_beat_cycle;
      per_node = real'(cycles) / real'(nodes_total);
      $display("workload: %0d nodes in %0d cycles", nodes_total, cycles);
      $display("FIGURE cycles_per_node %0.4f", per_node);
      $display("FIGURE round_stages %0d", mpv_pkg::ROUND_STAGES);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The fabric clock starts out of phase, so no edge pair repeats early
  initial begin
    #0.211;
    forever #(NOC_PERIOD_NS / 2.0) clk_noc = ~clk_noc;
  end

  always @(posedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_noc) noc_edge_time = $realtime;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  task automatic load_case();
    foreach (beats[i]) beats[i] = '0;
    foreach (words[i]) words[i] = '0;
    $readmemh({"tests/cases/", test, ".beats"}, beats);
    $readmemh({"tests/cases/", test, ".words"}, words);

    while (beat_count < MAX_BEATS && beats[beat_count][CTRL_VALID])
      beat_count++;
    while (word_count < MAX_WORDS && words[word_count][83:80] == 4'h1)
      word_count++;
    for (int i = 0; i < beat_count; i++)
      if (beats[i][CTRL_ITEM] && beats[i][CTRL_BATCH])
        batch_items++;
  endtask

  function automatic bit item_start(input int index);
    return beats[index][CTRL_ITEM];
  endfunction

  function automatic int item_action(input int index);
    return item_start(index) ? int'(beats[index][267:264]) : ACT_NONE;
  endfunction

  function automatic int item_argument(input int index);
    return int'(beats[index][283:268]);
  endfunction

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  function automatic int owed();
    return started_batches - expected_index;
  endfunction

  // Status may be any of the batch's faults; every other bit is exact
  task automatic check_word(input logic [63:0] word);
    logic [83:0] entry;
    logic [15:0] allowed;
    logic [63:0] expected;
    if (owed() <= 0) begin
      fail($sformatf("result word %016h with no batch outstanding", word));
      return;
    end
    entry    = words[expected_index];
    allowed  = entry[79:64];
    expected = entry[63:0];
    if (word[63:4] !== expected[63:4] || !allowed[word[3:0]])
      fail($sformatf("result word %0d is %016h, expected %016h (status mask %04h)",
                     expected_index, word, expected, allowed));
    else
      words_checked++;
    nodes_total     += longint'(word[47:32]);
    last_word_cycle  = cycle;
    expected_index++;
  endtask

  // Core cleared: the item in flight is skipped and every word owed is lost
  task automatic abandon_batches();
    if (item_begun) begin
      while (beat_index < beat_count && !item_start(beat_index))
        beat_index++;
      item_begun = 1'b0;
    end
    words_lost     += owed();
    expected_index  = started_batches;
    offering        = 1'b0;
    gap_left        = 0;
    result_pending  = 1'b0;
  endtask

  task automatic drive_ready();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = ($urandom_range(99) < ready_percent);
      default: begin
        if (ready_span == 0)
          ready_span = case_ready ? -int'($urandom_range(900, 200)) : int'($urandom_range(300, 20));
        ready = (ready_span > 0);
        ready_span += (ready_span > 0) ? -1 : 1;
      end
    endcase
    if (phase_active)
      ready = !phase_mode || (cycle + 1 - phase_first >= phase_release);
    if (draining || (releasing && since_release == 0))
      ready = 1'b1;
    if (ready_block || !powered)
      ready = 1'b0;
    case_ready = ready;

    // res_tready stays high through the power-up reset, so a word left in the
    // result register at power-up would be handed over and seen. The stall
    // pattern reads case_ready instead, to stay as it was after release.
    res_tready <= ready || !powered;
  endtask

  task automatic offer_next();
    int action;
    if (beat_index >= beat_count) begin
      in_tvalid <= 1'b0;
      return;
    end

    // An action waits for an idle slice: every word in and no reset running
    action = item_action(beat_index);
    if (action != ACT_NONE && action_cleared != beat_index) begin
      if (!sync_open) begin
        if (owed() == 0 && low_run == 0 && !releasing) begin
          sync_action   = action;
          sync_argument = item_argument(beat_index);
          sync_open     = 1'b1;
          sync_request++;
        end
      end else if (sync_ack == sync_request) begin
        sync_open      = 1'b0;
        action_cleared = beat_index;
      end
      if (action_cleared != beat_index) begin
        in_tvalid <= 1'b0;
        return;
      end
    end

    if (gap_left > 0 && !phase_active) begin
      gap_left--;
      in_tvalid <= 1'b0;
      return;
    end
    in_tdata  <= beats[beat_index][255:0];
    in_tuser  <= beats[beat_index][257:256];
    in_tlast  <= beats[beat_index][CTRL_LAST];
    in_tvalid <= 1'b1;
    offering   = 1'b1;
    if (!phase_active && $urandom_range(99) < gap_percent)
      gap_left = $urandom_range(8, 1);
  endtask

  always @(posedge clk_core) begin
    bit in_fire;
    bit res_fire;
    cycle++;
    in_fire  = in_tvalid && in_tready;
    res_fire = res_tvalid && res_tready;

    // Reset edges: E is the first edge sampled low, R the first high after it
    if (!rst_core_n) begin
      if (low_run == 0) begin
        core_resets++;
        release_exact = 1'b0;
      end
      low_run++;
      releasing = 1'b0;
    end else if (low_run > 0) begin
      powered             = 1'b1;
      low_run             = 0;
      releasing           = 1'b1;
      since_release       = 0;
      ready_after_release = 1'b0;
    end else if (releasing) begin
      since_release++;
    end

    // No transfer from edge E until the core leaves reset at R + 2. The reset
    // pin holds both outputs low, so this applies from the first edge of the
    // power-up reset, while the core still holds its power-up state.
    quiet = (low_run >= 1) || (releasing && since_release <= 1);
    if (quiet) begin
      string edges;
      edges = $sformatf("%0d edges after %s", releasing ? since_release : low_run - 1, releasing ? "R" : "E");
      if (in_fire)
        fail({"in_tready high in reset (", edges, "), beat taken"});
      else if (in_tready)
        fail({"in_tready high in reset (", edges, ")"});
      if (res_fire)
        fail({"res_tvalid high in reset (", edges, "), word handed over"});
      else if (res_tvalid)
        fail({"res_tvalid high in reset (", edges, ")"});
    end

    // After a phase reset in_tready is low at R + 2 and high at R + 3
    if (releasing && release_exact) begin
      if (since_release == 2 && in_tready)
        fail("in_tready high at edge R + 2 after a phase reset");
      if (since_release == 3 && !in_tready)
        fail("in_tready low at edge R + 3 after a phase reset");
    end

    // in_tready high within four cycles of R + 2
    if (releasing && since_release >= 2) begin
      if (in_tready)
        ready_after_release = 1'b1;
      if (since_release == 6) begin
        if (!ready_after_release)
          fail("in_tready not high by edge R + 6");
        releasing = 1'b0;
      end
    end

    // Before edge E both streams must match the group with no reset, and at
    // E and E + 1 both outputs must be low
    if (phase_active) begin
      int rel;
      bit expected_ready;
      bit expected_valid;
      rel = cycle - phase_first;
      if (low_run == 1) begin
        phase_reset_seen = 1'b1;
        release_exact    = 1'b1;
        if (rel != phase_edge)
          fail($sformatf("phase reset first sampled at edge %0d of the group, meant %0d", rel, phase_edge));
      end
      if (rel >= PHASE_TRACE) begin
        fail("phase group longer than its trace");
        phase_active = 1'b0;
      end else if (phase_recording && rel >= 0) begin
        phase_ready[phase_mode][rel] = in_tready;
        phase_valid[phase_mode][rel] = res_tvalid;
        if (phase_mode && res_tvalid && phase_release == PHASE_TRACE)
          phase_release = rel + PHASE_HOLD;
      end else if (rel >= 0 && rel <= phase_edge + 1 && (rel >= phase_edge || rel <= phase_end[phase_mode])) begin
        string basis;
        basis          = "with no reset";
        expected_ready = phase_ready[phase_mode][rel];
        expected_valid = phase_valid[phase_mode][rel];
        if (rel >= phase_edge) begin
          basis          = "in reset";
          expected_ready = 1'b0;
          expected_valid = 1'b0;
        end
        if (in_tready !== expected_ready || res_tvalid !== expected_valid)
          fail($sformatf("reset at edge %0d of the group: edge E%s%0d has in_tready %b res_tvalid %b, %b %b %s",
                         phase_edge, (rel < phase_edge) ? "-" : "+", (rel < phase_edge) ? phase_edge - rel : rel - phase_edge,
                         in_tready, res_tvalid, expected_ready, expected_valid, basis));
      end
      if (low_run >= 3) begin
        phase_active = 1'b0;
      end else if (owed() == 0 && started_batches >= phase_batches + PHASE_BATCHES) begin
        if (phase_recording)
          phase_end[phase_mode] = rel;
        else if (phase_edge < rel && !phase_reset_seen)
          fail($sformatf("reset at edge %0d of the group never came", phase_edge));
        phase_active = 1'b0;
      end
    end

    // Result stream. A word withdrawn at edge E is lost with its batch.
    if (result_pending && !quiet && (res_tvalid !== 1'b1 || res_tdata !== pending_word))
      fail($sformatf("result word %016h withdrawn or changed before its transfer (now %b %016h)",
                     pending_word, res_tvalid, res_tdata));
    result_pending = 1'b0;
    if (res_fire && !quiet) begin
      check_word(res_tdata);
      last_progress = cycle;
    end else if (res_tvalid && !quiet) begin
      result_pending = 1'b1;
      pending_word   = res_tdata;
    end

    // Ingress stream
    if (in_fire && !quiet) begin
      if (item_start(beat_index)) begin
        item_begun = 1'b1;
        if (beats[beat_index][CTRL_BATCH])
          started_batches++;
      end
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle;
      beat_index++;
      if (beat_index < beat_count && item_start(beat_index))
        item_begun = 1'b0;
      offering      = 1'b0;
      last_progress = cycle;
    end

    // Core cleared at E + 2
    if (low_run == 3) begin
      abandon_batches();
      hold_through_reset = $urandom_range(1);
      last_progress      = cycle;
    end

    // Next beat, held through a reset or offered again from edge R. The
    // power-up offer stands until the case starts at edge R.
    if (powered) begin
      if (low_run >= 3 && !hold_through_reset) begin
        in_tvalid <= 1'b0;
        offering   = 1'b0;
      end else if (!offering) begin
        offer_next();
      end
    end
    drive_ready();

    // End of the case
    if (!driver_done && beat_index >= beat_count && !offering && owed() == 0 && low_run == 0 && !releasing
        && !sync_open)
      driver_done = 1'b1;

    // Watchdogs
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no transfer for %0d cycles: beat %0d of %0d, %0d words owed",
                     PROGRESS_LIMIT, beat_index, beat_count, owed()));
      finish_run();
    end
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: %0d cycles", MAX_CYCLES));
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // Fabric domain
  // --------------------------------------------------------------------------

  always @(posedge clk_noc) begin
    logic [287:0] expected;
    logic [287:0] data;

    // After edge n - 1: pt_in of edge n - 2 when rst_noc_n was high at n - 4 and n - 3
    if (noc_cleared && noc_samples >= 4) begin
      expected = (noc_reset_history[3] && noc_reset_history[2]) ? pt_history[1] : '0;
      if (pt_out !== expected)
        fail($sformatf("pt_out %072h, expected %072h", pt_out, expected));
      else
        pt_checked++;
    end

    // pt_out is undefined until both stages are first cleared, at the edge
    // two after rst_noc_n is sampled low, so it is judged from the next edge
    if (noc_samples >= 2 && !noc_reset_history[1])
      noc_cleared = 1'b1;

    // Histories
    if (!rst_noc_n && noc_reset_history[0])
      noc_resets++;
    noc_reset_history = {noc_reset_history[2:0], rst_noc_n};
    pt_history[1]     = pt_history[0];
    pt_history[0]     = pt_in;
    noc_samples++;

    // New bus word every cycle
    for (int i = 0; i < 9; i++)
      data[32 * i +: 32] = $urandom();
    pt_in <= data;
  end

  // --------------------------------------------------------------------------
  // Reset pulses
  // --------------------------------------------------------------------------

  // Waits for a moment at least 60 ps away from an edge of either clock
  task automatic clear_of_edges();
    forever begin
      #(($urandom_range(300, 20)) * 0.001);
      if ($realtime - core_edge_time > 0.06 && $realtime - core_edge_time < core_period - 0.06
          && $realtime - noc_edge_time > 0.06 && $realtime - noc_edge_time < NOC_PERIOD_NS - 0.06)
        return;
    end
  endtask

  // Low for exactly the given number of sampling edges, asserted now or
  // at a random point of the next cycle
  task automatic core_pulse(input int edges, input bit now);
    core_pulse_busy = 1'b1;
    if (!now) begin
      @(posedge clk_core);
      #(core_period * $urandom_range(80, 15) / 100.0);
    end
    rst_core_n = 1'b0;
    repeat (edges) @(posedge clk_core);
    #(core_period * $urandom_range(80, 15) / 100.0);
    rst_core_n = 1'b1;
    core_pulse_busy = 1'b0;
  endtask

  task automatic noc_pulse(input int edges, input bit now);
    noc_pulse_busy = 1'b1;
    if (!now) begin
      @(posedge clk_noc);
      #(NOC_PERIOD_NS * $urandom_range(80, 15) / 100.0);
    end
    rst_noc_n = 1'b0;
    repeat (edges) @(posedge clk_noc);
    #(NOC_PERIOD_NS * $urandom_range(80, 15) / 100.0);
    rst_noc_n = 1'b1;
    noc_pulse_busy = 1'b0;
  endtask

  // Half the pulses at the minimum of four edges
  function automatic int reset_length();
    return ($urandom_range(1) == 1) ? 4 : int'($urandom_range(16, 5));
  endfunction

  // Both resets: asserted together and released apart or together, or overlapping
  task automatic both_pulse(input int core_edges, input int noc_edges, input int pattern);
    clear_of_edges();
    case (pattern)
      0: fork
           core_pulse(core_edges, 1'b1);
           noc_pulse(noc_edges, 1'b1);
         join
      1: begin
           rst_core_n = 1'b0;
           rst_noc_n  = 1'b0;
           fork
             repeat (core_edges) @(posedge clk_core);
             repeat (noc_edges) @(posedge clk_noc);
           join
           clear_of_edges();
           rst_core_n = 1'b1;
           rst_noc_n  = 1'b1;
         end
      2: fork
           core_pulse(core_edges, 1'b1);
           begin
             repeat ($urandom_range(3)) @(posedge clk_noc);
             noc_pulse(noc_edges, 1'b0);
           end
         join
      default: fork
           noc_pulse(noc_edges, 1'b1);
           begin
             repeat ($urandom_range(3)) @(posedge clk_core);
             core_pulse(core_edges, 1'b0);
           end
         join
    endcase
  endtask

  // Random resets in mid-traffic
  initial begin
    forever begin
      wait (random_core_resets);
      repeat ($urandom_range(1500, 100)) @(posedge clk_core);
      if (random_core_resets)
        core_pulse(reset_length(), 1'b0);
    end
  end

  initial begin
    forever begin
      wait (random_noc_resets);
      repeat ($urandom_range(300, 10)) @(posedge clk_noc);
      if (random_noc_resets)
        noc_pulse(reset_length(), 1'b0);
    end
  end

  initial begin
    forever begin
      wait (random_both_resets);
      repeat ($urandom_range(1500, 100)) @(posedge clk_core);
      if (random_both_resets)
        both_pulse(reset_length(), reset_length(), int'($urandom_range(3)));
    end
  end

  // --------------------------------------------------------------------------
  // Actions between items
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      wait (sync_request != sync_ack);
      case (sync_action)
        ACT_IDLE_CORE_RESET: begin
          repeat ($urandom_range(12, 2)) @(posedge clk_core);
          core_pulse(sync_argument, 1'b0);
          repeat (2) @(posedge clk_core);
        end

        // The batch is offered from the next edge and the reset lands
        // sync_argument cycles later, with every third word held back
        ACT_SWEEP_CORE_RESET: begin
          ready_block = (sync_request % 3 == 1);
          sync_ack    = sync_request;
          @(posedge clk_core);
          repeat (sync_argument) @(posedge clk_core);
          core_pulse(4, 1'b0);
          ready_block = 1'b0;
        end

        ACT_RANDOM_CORE_RESETS: random_core_resets = 1'b1;
        ACT_RANDOM_NOC_RESETS:  random_noc_resets  = 1'b1;
        ACT_RANDOM_BOTH_RESETS: random_both_resets = 1'b1;

        ACT_IDLE_BOTH_RESETS: begin
          repeat ($urandom_range(12, 2)) @(posedge clk_core);
          both_pulse(sync_argument, sync_argument, 1);
          repeat (2) @(posedge clk_core);
        end

        ACT_WAIT_IDLE: wait (!core_pulse_busy && !noc_pulse_busy);

        ACT_HOLD_READY: begin
          ready_block = 1'b1;
          sync_ack    = sync_request;
          repeat (sync_argument) @(posedge clk_core);
          ready_block = 1'b0;
        end

        // The group's first beat is sampled at edge F, two edges on, and the
        // reset is first sampled at edge F + phase_edge. A reference group and
        // any edge past its last transfer run with no reset.
        ACT_PHASE_RESET: begin
          @(posedge clk_core);
          #0.01;
          phase_mode       = sync_argument[15];
          phase_recording  = (sync_argument[14:0] == PHASE_REFERENCE) && (phase_end[phase_mode] < 0);
          phase_edge       = int'(sync_argument[14:0]) - PHASE_BIAS;
          phase_first      = cycle + 2;
          phase_batches    = started_batches;
          phase_reset_seen = 1'b0;
          if (!phase_recording && phase_end[phase_mode] < 0)
            fail("phase reset before its reference group");
          if (sync_argument[14:0] == PHASE_REFERENCE || phase_edge > phase_end[phase_mode] + 1) begin
            if (sync_argument[14:0] != PHASE_REFERENCE)
              phase_covered[phase_mode] = 1'b1;
            phase_edge = PHASE_TRACE;
          end
          phase_active = 1'b1;
          sync_ack     = sync_request;
          // Asserted at 5, 35, 65 or 95 % of the cycle before edge E
          if (phase_edge < PHASE_TRACE) begin
            phase_sweeps++;
            while (cycle < phase_first + phase_edge - 1) begin
              @(posedge clk_core);
              #0.01;
            end
            #(core_period * (5 + 30 * ((phase_edge + 1) % 4)) / 100.0 - 0.01);
            core_pulse(4 + (phase_edge & 1), 1'b1);
          end
        end

        ACT_STOP_RESETS: begin
          random_core_resets = 1'b0;
          random_noc_resets  = 1'b0;
          random_both_resets = 1'b0;
          wait (!core_pulse_busy && !noc_pulse_busy);
          repeat (20) @(posedge clk_core);
        end

        default: fail($sformatf("unknown action %0d in the case", sync_action));
      endcase
      sync_ack = sync_request;
    end
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "directed";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Traffic of each run
    case (test)
      "directed":    ;
      "faults":      begin gap_percent = 15; ready_mode = READY_RANDOM; ready_percent = 70; end
      "random":      begin gap_percent = 20; ready_mode = READY_RANDOM; ready_percent = 60; end
      "mixed":       begin gap_percent = 10; ready_mode = READY_RANDOM; ready_percent = 85; end
      "stall":       begin gap_percent = 5;  ready_mode = READY_STALLS; end
      "core_reset":  begin gap_percent = 10; ready_mode = READY_RANDOM; ready_percent = 85; end
      "noc_reset":   begin gap_percent = 10; ready_mode = READY_RANDOM; ready_percent = 85; end
      "both_resets": begin gap_percent = 10; ready_mode = READY_RANDOM; ready_percent = 85; end
      "workload":    workload = 1'b1;
      default:       fail($sformatf("unknown test %s", test));
    endcase

    load_case();
    if (beat_count == 0 || word_count != batch_items)
      fail($sformatf("case %s has %0d beats, %0d words for %0d batches", test, beat_count, word_count,
                     batch_items));
    if (errors != 0)
      finish_run();
    $display("test %s: seed %0d, %0d beats, %0d batches, core period %0.4f ns", test, seed, beat_count,
             batch_items, core_period);

    // Both streams are open from the first edge of the power-up reset, with
    // the first beat of the case offered. The core must not take it there, and
    // the case itself starts at edge R.
    in_tdata   = beats[0][255:0];
    in_tuser   = beats[0][257:256];
    in_tlast   = beats[0][CTRL_LAST];
    in_tvalid  = 1'b1;
    res_tready = 1'b1;

    // Both resets from power-up, released apart
    #(core_period * 5.3);
    rst_noc_n = 1'b1;
    #(core_period * 1.4);
    rst_core_n = 1'b1;

    wait (driver_done);
    draining = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    if (words_checked + words_lost != word_count || expected_index != started_batches)
      fail($sformatf("%0d words checked and %0d lost of %0d expected", words_checked, words_lost, word_count));
    if (words_lost != 0 && core_resets <= 1)
      fail($sformatf("%0d words lost with no core reset", words_lost));
    for (int mode = 0; mode < 2; mode++)
      if (phase_end[mode] >= 0 && !phase_covered[mode])
        fail($sformatf("phase resets of mode %0d stop before edge %0d", mode, phase_end[mode] + 2));
    if (phase_sweeps > 0)
      $display("test %s: %0d phase resets, groups of %0d and %0d edges", test, phase_sweeps, phase_end[0] + 1,
               phase_end[1] + 1);
    finish_run();
  end

endmodule
