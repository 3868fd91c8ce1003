// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD       = 10.0;
  localparam real NOC_OFFSET   = 2.5;
  localparam int  CHAINS       = 16;
  localparam int  MAX_LENGTH   = 4096;
  localparam int  PREAMBLE     = 16;
  localparam int  CHECKED_BITS = 96;
  localparam int  MAX_EDGES    = MAX_LENGTH + PREAMBLE + CHECKED_BITS;
  localparam int  MIN_MATCH    = 32;

  // Fixed start of every stream, then random bits
  localparam logic [7:0] PATTERN = 8'b0011_0101;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_noc    = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_noc_n  = 1'b1;
  logic [255:0] in_tdata   = '0;
  logic [1:0]   in_tuser   = '0;
  logic         in_tlast   = 1'b0;
  logic         in_tvalid  = 1'b0;
  wire          in_tready;
  wire  [63:0]  res_tdata;
  wire          res_tvalid;
  logic         res_tready = 1'b0;
  logic [287:0] pt_in      = '0;
  wire  [287:0] pt_out;
  logic         test_mode  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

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

  // Both clocks at 100 MHz, clk_noc a quarter period behind
  always #(PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(NOC_OFFSET);
    forever #(PERIOD / 2.0) clk_noc = ~clk_noc;
  end

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int  length [CHAINS];
  int  domain [CHAINS];
  int  edges_needed [2];
  int  errors = 0;
  bit  ready  = 1'b0;

  // Bit t of a stream enters the chain at rising edge t of its clock (t from 1)
  logic stream [CHAINS][MAX_EDGES + 2];
  logic seen   [CHAINS][MAX_EDGES + 2];
  int   checked    [CHAINS];
  int   mismatches [CHAINS];

  initial begin
    int seed;
    int value;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    edges_needed[0] = 0;
    edges_needed[1] = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", i), value))
        value = 0;
      length[i] = value;
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("ERROR chain %0d: no length between 1 and %0d given", i, MAX_LENGTH);
        $display("FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("domain_%0d=%%d", i), value))
        value = -1;
      domain[i] = value;
      if (domain[i] < 0 || domain[i] > 1) begin
        $display("ERROR chain %0d: no clock domain given", i);
        $display("FAIL");
        $finish;
      end
      if (length[i] + PREAMBLE + CHECKED_BITS > edges_needed[domain[i]])
        edges_needed[domain[i]] = length[i] + PREAMBLE + CHECKED_BITS;

      for (int t = 1; t <= MAX_EDGES + 1; t++)
        stream[i][t] = (t <= PREAMBLE) ? PATTERN[7 - ((t - 1) % 8)] : $random(seed) & 1;
      checked[i]    = 0;
      mismatches[i] = 0;
      scan_in[i]    = stream[i][1];
    end
    ready = 1'b1;
  end

  // At the falling edge after rising edge k, a chain of n flops shows the
  // bit that entered at edge k - n + 1, inverted n times.
  task automatic shift_domain(input int selected, input int edge_count);
    logic expected;
    for (int i = 0; i < CHAINS; i++) begin
      if (domain[i] != selected)
        continue;
      seen[i][edge_count] = scan_out[i];
      if (edge_count >= length[i]) begin
        expected = stream[i][edge_count - length[i] + 1] ^ (length[i] % 2);
        checked[i]++;
        if (scan_out[i] !== expected) begin
          mismatches[i]++;
          if (mismatches[i] == 1) begin
            errors++;
            $display("ERROR chain %0d: scan_out %b after edge %0d, expected %b", i, scan_out[i], edge_count, expected);
          end
        end
      end
      scan_in[i] <= stream[i][edge_count + 1];
    end
  endtask

  int  core_edge = 0;
  int  noc_edge  = 0;
  int  core_last = 0;
  int  noc_last  = 0;
  bit  core_done = 1'b0;
  bit  noc_done  = 1'b0;

  always @(posedge clk_core) core_edge++;
  always @(posedge clk_noc)  noc_edge++;

  always @(negedge clk_core) begin
    if (ready && !core_done) begin
      shift_domain(0, core_edge);
      core_last = core_edge;
      core_done = (core_edge >= edges_needed[0]);
    end
  end

  always @(negedge clk_noc) begin
    if (ready && !noc_done) begin
      shift_domain(1, noc_edge);
      noc_last = noc_edge;
      noc_done = (noc_edge >= edges_needed[1]);
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  // A failing chain is matched against every delay and polarity to show the
  // length at which it really shifts, if any.
  int found_delay;
  int found_invert;

  task automatic find_behaviour(input int i, input int last_edge);
    bit good;
    found_delay  = 0;
    found_invert = 0;
    for (int delay = 1; delay + MIN_MATCH <= last_edge; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (found_delay == 0) begin
          good = 1'b1;
          for (int k = delay; k <= last_edge; k++)
            if (seen[i][k] !== (stream[i][k - delay + 1] ^ invert))
              good = 1'b0;
          if (good) begin
            found_delay  = delay;
            found_invert = invert;
          end
        end
      end
    end
  endtask

  string clock_name;

  always @(posedge clk_core) begin
    if (core_done && noc_done) begin
      for (int i = 0; i < CHAINS; i++) begin
        clock_name = domain[i] ? "clk_noc" : "clk_core";
        $display("chain %0d %s length %0d: %0d bits checked, %0d mismatches", i,
                 clock_name, length[i], checked[i], mismatches[i]);
        if (checked[i] < CHECKED_BITS) begin
          errors++;
          $display("ERROR chain %0d: only %0d bits checked", i, checked[i]);
        end
        if (mismatches[i] != 0) begin
          find_behaviour(i, domain[i] ? noc_last : core_last);
          if (found_delay == 0)
            $display("ERROR chain %0d matches no length", i);
          else if (found_invert)
            $display("ERROR chain %0d shifts as %0d flops, inverted", i, found_delay);
          else
            $display("ERROR chain %0d shifts as %0d flops, not inverted", i, found_delay);
        end
      end
      if (errors == 0)
        $display("PASS");
      else
        $display("FAIL");
      $finish;
    end
  end

endmodule
