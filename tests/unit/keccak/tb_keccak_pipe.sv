// ----------------------------------------------------------------------------
// tb_keccak_pipe.sv  Round stage ring testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_keccak_pipe;

  import mpv_pkg::*;

  localparam int LATENCY = 24;
  localparam int VECTORS = 48;

  // Clock and stimulus
  logic                    clk          = 1'b0;
  logic                    rst_n        = 1'b0;
  logic                    test_mode    = 1'b0;
  logic                    inject_valid = 1'b0;
  logic [RATE_WIDTH-1:0]   inject_block = '0;
  logic [TAG_WIDTH-1:0]    inject_tag   = '0;
  int unsigned             inject_vector;
  logic                    inject_ready;
  logic                    exit_valid;
  logic [DIGEST_WIDTH-1:0] exit_digest;
  logic [TAG_WIDTH-1:0]    exit_tag;
  logic                    busy;

  always #0.46875 clk = ~clk;

  mpv_keccak_pipe #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .inject_valid (inject_valid),
    .inject_ready (inject_ready),
    .inject_block (inject_block),
    .inject_tag   (inject_tag),
    .exit_valid   (exit_valid),
    .exit_digest  (exit_digest),
    .exit_tag     (exit_tag),
    .busy         (busy)
  );

  // Known answers
  logic [DIGEST_WIDTH+RATE_WIDTH-1:0] vectors [VECTORS];
  string                              vector_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "sha3_vectors.hex";
    end
    $readmemh(vector_file, vectors);
  end

  // Scoreboard
  typedef struct {
    int unsigned          vector;
    logic [TAG_WIDTH-1:0] tag;
    longint unsigned      cycle;
  } job_t;

  job_t            pending [$];
  longint unsigned cycle;
  int unsigned     errors;
  int unsigned     injected;
  int unsigned     exited;
  int unsigned     checked [VECTORS];
  bit              in_reset;

  initial begin
    cycle       = 0;
    errors      = 0;
    injected    = 0;
    exited      = 0;
    foreach (checked[i]) begin
      checked[i] = 0;
    end
  end

  // Values are sampled before the edge updates the ring
  always @(posedge clk) begin
    in_reset = !rst_n;

    if (inject_valid && inject_ready && rst_n) begin
      pending.push_back('{vector: inject_vector, tag: inject_tag, cycle: cycle});
      injected++;
    end

    if (exit_valid) begin
      exited++;
      if (pending.size() == 0) begin
        $display("ERROR cycle %0d: exit with tag %0h but no job in the ring", cycle, exit_tag);
        errors++;
      end else begin
        job_t job;
        job = pending.pop_front();
        checked[job.vector]++;
        if (exit_tag !== job.tag) begin
          $display("ERROR cycle %0d: exit tag %0h, expected %0h", cycle, exit_tag, job.tag);
          errors++;
        end
        if (cycle != job.cycle + 64'(LATENCY)) begin
          $display("ERROR cycle %0d: job injected in cycle %0d left after %0d cycles", cycle, job.cycle, cycle - job.cycle);
          errors++;
        end
        if (exit_digest !== vectors[job.vector][DIGEST_WIDTH+RATE_WIDTH-1:RATE_WIDTH]) begin
          $display("ERROR cycle %0d: vector %0d digest %h", cycle, job.vector, exit_digest);
          $display("      expected                %h", vectors[job.vector][DIGEST_WIDTH+RATE_WIDTH-1:RATE_WIDTH]);
          errors++;
        end
      end
    end

    cycle++;
  end

  // Reset clears the ring from the first edge
  always @(negedge clk) begin
    if (in_reset && (busy || exit_valid || !inject_ready)) begin
      $display("ERROR cycle %0d: busy %b exit_valid %b inject_ready %b after a reset edge", cycle, busy, exit_valid, inject_ready);
      errors++;
    end
  end

  // Gated state changes only in a cycle with the stage enable high
  for (genvar s = 0; s < ROUND_STAGES; s++) begin : g_gate_check
    logic [STATE_WIDTH-1:0] previous;
    logic                   opened;

    always @(posedge clk) begin
      previous <= dut.g_stage[s].state_q;
      opened   <= dut.stage_enable[s] || test_mode;
    end

    always @(negedge clk) begin
      if (cycle > 2 && !opened && dut.g_stage[s].state_q !== previous) begin
        $display("ERROR cycle %0d: stage %0d state changed with its gate closed", cycle, s);
        errors++;
      end
    end
  end

  // Drive one job request
  // Called at the falling edge, after the monitor has counted any acceptance,
  // so a refused job is offered again.
  task automatic offer();
    inject_valid  = 1'b1;
    inject_vector = injected % VECTORS;
    inject_block  = vectors[injected % VECTORS][RATE_WIDTH-1:0];
    inject_tag    = TAG_WIDTH'(injected * 5 + 1);
  endtask

  task automatic idle();
    inject_valid = 1'b0;
    inject_block = '0;
    inject_tag   = '0;
  endtask

  // Offer jobs for a number of cycles, each cycle with the given percentage
  task automatic traffic(int unsigned cycles, int unsigned percent);
    repeat (cycles) begin
      if ($urandom_range(99) < percent) begin
        offer();
      end else begin
        idle();
      end
      @(negedge clk);
    end
    idle();
  endtask

  task automatic drain();
    int unsigned waited;
    waited = 0;
    while (busy && waited < 4 * LATENCY) begin
      @(negedge clk);
      waited++;
    end
    if (busy || pending.size() != 0) begin
      $display("ERROR cycle %0d: ring did not drain, %0d jobs outstanding", cycle, pending.size());
      errors++;
    end
  endtask

  // Sequence
  initial begin
    int unsigned start;
    int unsigned count;

    void'($urandom(1600));
    $display("ROUND_STAGES %0d, vectors from %s", ROUND_STAGES, vector_file);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Back to back: the ring takes exactly ROUND_STAGES jobs every 24 cycles
    start = injected;
    repeat (10 * LATENCY) begin
      offer();
      @(negedge clk);
    end
    idle();
    @(negedge clk);
    count = injected - start;
    if (count != 10 * ROUND_STAGES) begin
      $display("ERROR: %0d jobs accepted in %0d cycles, expected %0d", count, 10 * LATENCY, 10 * ROUND_STAGES);
      errors++;
    end
    drain();

    // Gaps
    traffic(300, 50);
    traffic(300, 15);
    drain();

    // Scan mode opens every gate
    test_mode = 1'b1;
    traffic(200, 60);
    drain();
    test_mode = 1'b0;
    @(negedge clk);

    // Reset in mid-traffic, with a request held during reset
    traffic(37, 80);
    if (!busy) begin
      $display("ERROR cycle %0d: ring idle before the reset test", cycle);
      errors++;
    end
    offer();
    rst_n = 1'b0;
    @(negedge clk);
    pending.delete();
    @(negedge clk);
    if (pending.size() != 0 || busy) begin
      $display("ERROR cycle %0d: job accepted during reset", cycle);
      errors++;
    end

    // Request in the first cycle after reset
    rst_n = 1'b1;
    offer();
    @(negedge clk);
    traffic(150, 70);
    drain();

    repeat (30) @(negedge clk);

    // Summary
    foreach (checked[i]) begin
      if (checked[i] == 0) begin
        $display("ERROR: vector %0d never checked", i);
        errors++;
      end
    end

    $display("RESULT ROUND_STAGES %0d: %0d injected, %0d exited, %0d errors", ROUND_STAGES, injected, exited, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
