// ----------------------------------------------------------------------------
// latency_tb.sv  Merge decision and node latency probes
// ----------------------------------------------------------------------------

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.9375;
  localparam real NOC_PERIOD  = 0.8333;
  localparam int  MAX_BEATS   = 32768;
  localparam int  MAX_WORDS   = 4096;
  localparam int  MAX_JOBS    = 1024;
  localparam int  MAX_CYCLES  = 400000;
  localparam int  MAX_ERRORS  = 20;
  localparam int  RING_CYCLES = 24;
  localparam int  HISTOGRAM   = 64;

  // Control bits of a case line, above in_tdata
  localparam int  CTRL_LAST   = 258;
  localparam int  CTRL_VALID  = 287;

  // Select states
  localparam logic [2:0] SELECT_READ_FIRST  = 3'd1;
  localparam logic [2:0] SELECT_READ_SECOND = 3'd2;
  localparam logic [2:0] SELECT_INJECT      = 3'd4;

  // Causes of delay between the first child read and the injection
  localparam int  WAIT_RING      = 0;
  localparam int  WAIT_COLLISION = 1;
  localparam int  WAIT_CHILD     = 2;
  localparam int  WAIT_SIBLING   = 3;
  localparam int  WAIT_CAUSES    = 4;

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
  logic         res_tready = 1'b1;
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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(NOC_PERIOD / 2.0)  clk_noc  = ~clk_noc;

  // --------------------------------------------------------------------------
  // Case
  // --------------------------------------------------------------------------

  string        case_name;
  int           cycle      = 0;
  int           errors     = 0;
  logic [287:0] beats [MAX_BEATS];
  logic [83:0]  words [MAX_WORDS];
  int           beat_count = 0;
  int           word_count = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    foreach (beats[i]) beats[i] = '0;
    foreach (words[i]) words[i] = '0;
    $readmemh({"tests/cases/", case_name, ".beats"}, beats);
    $readmemh({"tests/cases/", case_name, ".words"}, words);
    while (beat_count < MAX_BEATS && beats[beat_count][CTRL_VALID])
      beat_count++;
    while (word_count < MAX_WORDS && words[word_count][83:80] == 4'h1)
      word_count++;
    $display("case %s: %0d beats, %0d words", case_name, beat_count, word_count);
  end

  // --------------------------------------------------------------------------
  // Stimulus and result words
  // --------------------------------------------------------------------------

  // Cycle c runs from rising edge c to rising edge c + 1. Everything is
  // sampled and driven at the falling edge inside it, and in_tready is kept
  // from the falling edge before the rising edge that it qualifies.
  int          beat_index   = 0;
  int          word_index   = 0;
  bit          ready_before = 1'b0;
  logic [63:0] expected;
  logic [15:0] allowed;

  always @(posedge clk_core) cycle++;

  always @(negedge clk_core) begin
    if (cycle == 8) begin
      rst_core_n <= 1'b1;
      rst_noc_n  <= 1'b1;
    end

    // Beats go back to back once the core is out of reset
    if (in_tvalid && ready_before)
      beat_index++;
    ready_before = in_tready;
    if (cycle >= 12 && beat_index < beat_count) begin
      in_tvalid <= 1'b1;
      in_tdata  <= beats[beat_index][255:0];
      in_tuser  <= beats[beat_index][257:256];
      in_tlast  <= beats[beat_index][CTRL_LAST];
    end else begin
      in_tvalid <= 1'b0;
    end

    if (res_tvalid && res_tready) begin
      if (word_index >= word_count) begin
        fail($sformatf("result word %h with no batch outstanding", res_tdata));
      end else begin
        allowed  = words[word_index][79:64];
        expected = words[word_index][63:0];
        if (res_tdata[63:4] !== expected[63:4] || !allowed[res_tdata[3:0]])
          fail($sformatf("result word %0d is %h, expected %h", word_index, res_tdata, expected));
      end
      word_index++;
    end
  end

  // --------------------------------------------------------------------------
  // Merge decisions
  // --------------------------------------------------------------------------

  // A decision at cycle c - 1 that did not end its level leaves the heads,
  // the node position and the parent count that the decision at cycle c
  // starts from. Back-to-back decisions must show exactly that hand-over.
  int          decisions       = 0;
  int          back_to_back    = 0;
  int          run_length      = 0;
  int          longest_run     = 0;
  int          min_spacing     = 0;
  int          last_decision   = -1;
  bit          previous_decide = 1'b0;
  bit          previous_chains = 1'b0;
  bit          previous_pair   = 1'b0;
  logic [31:0] previous_head [3];
  logic [2:0]  previous_valid;
  bit          previous_refill;
  logic [31:0] previous_refill_data;
  logic [7:0]  previous_position;
  logic [8:0]  previous_parents;
  bit          push_due        = 1'b0;
  logic [31:0] push_expected_index;
  logic [7:0]  push_expected_entry;

  always @(negedge clk_core) begin
    logic [31:0] head_expected;
    logic [7:0]  position_expected;

    // Parent push of the decision one cycle back
    if (push_due) begin
      if (!dut.u_merge.push_valid)
        fail("no parent push in the cycle after a decision");
      else if (dut.u_merge.push_index !== push_expected_index || dut.u_merge.push_entry !== push_expected_entry)
        fail($sformatf("parent push %0d at entry %0d, expected %0d at %0d", dut.u_merge.push_index,
                       dut.u_merge.push_entry, push_expected_index, push_expected_entry));
    end
    push_due = 1'b0;

    if (dut.u_merge.decide) begin
      decisions++;

      if (last_decision >= 0 && previous_chains && (min_spacing == 0 || cycle - last_decision < min_spacing))
        min_spacing = cycle - last_decision;

      if (previous_decide && previous_chains) begin
        back_to_back++;
        run_length++;
        if (!previous_pair && previous_valid[1])
          head_expected = previous_head[1];
        else if (previous_valid[2])
          head_expected = previous_head[2];
        else
          head_expected = previous_refill ? previous_refill_data : 'x;
        position_expected = previous_position + (previous_pair ? 8'd2 : 8'd1);
        if (dut.u_merge.head_index[0] !== head_expected)
          fail($sformatf("head %0d after a decision, expected %0d", dut.u_merge.head_index[0], head_expected));
        if (dut.u_merge.pop_position !== position_expected)
          fail($sformatf("node position %0d after a decision, expected %0d", dut.u_merge.pop_position, position_expected));
        if (dut.u_merge.parents !== previous_parents + 9'd1)
          fail($sformatf("parent count %0d after a decision, expected %0d", dut.u_merge.parents, previous_parents + 9'd1));
      end else begin
        run_length = 1;
      end
      if (run_length > longest_run)
        longest_run = run_length;

      if (!dut.u_merge.last_level) begin
        push_due            = 1'b1;
        push_expected_index = {1'b0, dut.u_merge.head_index[0][31:1]};
        push_expected_entry = dut.u_merge.parents[7:0];
      end

      last_decision        = cycle;
      previous_chains      = !dut.u_merge.level_done && !dut.u_merge.last_level;
      previous_pair        = dut.u_merge.pair;
      previous_head[0]     = dut.u_merge.head_index[0];
      previous_head[1]     = dut.u_merge.head_index[1];
      previous_head[2]     = dut.u_merge.head_index[2];
      previous_valid       = dut.u_merge.head_valid;
      previous_refill      = dut.u_merge.refill_pending;
      previous_refill_data = dut.index_read_data[dut.u_merge.refill_queue];
      previous_position    = dut.u_merge.pop_position;
      previous_parents     = dut.u_merge.parents;
    end
    previous_decide = dut.u_merge.decide;
  end

  // --------------------------------------------------------------------------
  // Node latency
  // --------------------------------------------------------------------------

  // Counted from the cycle the first child read is presented to the node
  // queue (cycle 0) to the cycle the digest leaves the ring and its write is
  // presented, both included. Jobs that waited for nothing are uncontended.
  int  job_start          = -1;
  bit  job_waited [WAIT_CAUSES];
  int  ring_start [MAX_JOBS];
  int  ring_inject [MAX_JOBS];
  bit  ring_contended [MAX_JOBS];
  int  ring_head          = 0;
  int  ring_tail          = 0;
  int  jobs               = 0;
  int  free_jobs          = 0;
  int  free_max           = 0;
  int  free_min           = 0;
  int  all_max            = 0;
  int  waited [WAIT_CAUSES];
  int  free_histogram [HISTOGRAM];
  int  busy_histogram [HISTOGRAM];

  initial begin
    foreach (waited[i]) waited[i] = 0;
    foreach (free_histogram[i]) free_histogram[i] = 0;
    foreach (busy_histogram[i]) busy_histogram[i] = 0;
  end

  always @(negedge clk_core) begin
    int latency;
    int slot;
    bit contended;

    if (dut.u_select.state == SELECT_READ_FIRST && dut.node_read_grant) begin
      job_start = cycle;
      foreach (job_waited[i]) job_waited[i] = 1'b0;
    end

    if (dut.u_select.state == SELECT_READ_SECOND && dut.u_select.current_pair && !dut.node_read_grant) begin
      if (dut.u_queue_ctrl.exit_write_queue[dut.u_select.current_queue])
        job_waited[WAIT_COLLISION] = 1'b1;
      else
        job_waited[WAIT_CHILD] = 1'b1;
    end
    if (dut.u_select.state == SELECT_READ_SECOND && !dut.u_select.current_pair && !dut.sibling_read_grant)
      job_waited[WAIT_SIBLING] = 1'b1;
    if (dut.u_select.state == SELECT_INJECT && !dut.inject_ready)
      job_waited[WAIT_RING] = 1'b1;

    if (dut.inject_fire) begin
      if (job_start < 0) begin
        fail("injection with no first child read");
      end else if (ring_tail - ring_head >= MAX_JOBS) begin
        fail("more jobs in the ring than the probe holds");
      end else begin
        contended = 1'b0;
        foreach (job_waited[i]) begin
          if (job_waited[i]) begin
            waited[i]++;
            contended = 1'b1;
          end
        end
        slot                 = ring_tail % MAX_JOBS;
        ring_start[slot]     = job_start;
        ring_inject[slot]    = cycle;
        ring_contended[slot] = contended;
        ring_tail++;
      end
      job_start = -1;
    end

    if (dut.exit_valid) begin
      if (ring_head == ring_tail) begin
        fail("ring exit with no job injected");
      end else begin
        slot    = ring_head % MAX_JOBS;
        latency = cycle - ring_start[slot] + 1;
        if (cycle - ring_inject[slot] != RING_CYCLES)
          fail($sformatf("job left the ring %0d cycles after injection", cycle - ring_inject[slot]));
        jobs++;
        if (latency > all_max)
          all_max = latency;
        if (ring_contended[slot]) begin
          busy_histogram[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
        end else begin
          free_jobs++;
          free_histogram[latency < HISTOGRAM ? latency : HISTOGRAM - 1]++;
          if (latency > free_max)
            free_max = latency;
          if (free_min == 0 || latency < free_min)
            free_min = latency;
        end
        ring_head++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  function automatic string histogram_text(input int counts [HISTOGRAM]);
    string text;
    text = "";
    for (int i = 0; i < HISTOGRAM; i++)
      if (counts[i] != 0)
        text = {text, $sformatf(" %0d:%0d", i, counts[i])};
    return (text == "") ? " none" : text;
  endfunction

  always @(negedge clk_core) begin
    if ((beat_index == beat_count && word_index == word_count && cycle > 20) || cycle >= MAX_CYCLES
        || errors > MAX_ERRORS) begin
      if (word_index != word_count || beat_index != beat_count)
        fail($sformatf("stopped with %0d of %0d beats and %0d of %0d words",
                       beat_index, beat_count, word_index, word_count));
      $display("merge: %0d decisions, %0d back to back, longest run %0d, closest dependent decisions %0d cycles apart",
               decisions, back_to_back, longest_run, min_spacing);
      $display("latency: %0d jobs, %0d uncontended from %0d to %0d cycles, all jobs up to %0d cycles",
               jobs, free_jobs, free_min, free_max, all_max);
      $display("waits: ring slot %0d, write collision %0d, child not written %0d, sibling not arrived %0d",
               waited[WAIT_RING], waited[WAIT_COLLISION], waited[WAIT_CHILD], waited[WAIT_SIBLING]);
      $display("histogram uncontended:%s", histogram_text(free_histogram));
      $display("histogram contended:%s", histogram_text(busy_histogram));
      $display("FIGURE merge_cycles_per_decision %0d", min_spacing);
      $display("FIGURE node_latency_cycles %0d", free_max);
      $display("%0d cycles, %0d errors", cycle, errors);
      if (errors == 0)
        $display("PASS");
      else
        $display("FAIL");
      $finish;
    end
  end

endmodule
