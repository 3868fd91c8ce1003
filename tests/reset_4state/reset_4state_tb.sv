// ----------------------------------------------------------------------------
// reset_4state_tb.sv  Four-state power-up and reset testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_4state_tb;

  localparam real CORE_PERIOD  = 0.9375;
  localparam real NOC_PERIOD   = 0.8333;
  localparam int  RESET_EDGES  = 4;
  localparam int  READY_WITHIN = 4;
  localparam int  MAX_BEATS    = 32768;
  localparam int  MAX_WORDS    = 4096;
  localparam int  MAX_CYCLES   = 20000;
  localparam int  MAX_ERRORS   = 20;

  // Control bits of a case line, above in_tdata
  localparam int  CTRL_LAST    = 258;
  localparam int  CTRL_ITEM    = 260;
  localparam int  CTRL_BATCH   = 261;
  localparam int  CTRL_VALID   = 287;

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
  logic         res_tready = 1'b1;
  logic [287:0] pt_in      = '0;
  wire  [287:0] pt_out;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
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

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(NOC_PERIOD / 2.0)  clk_noc  = ~clk_noc;

  // --------------------------------------------------------------------------
  // Settings and case
  // --------------------------------------------------------------------------

  string        case_name;
  int           batches;
  int           core_first;
  int           noc_first;
  bit           stitched;
  int           errors = 0;

  logic [287:0] beats [MAX_BEATS];
  logic [83:0]  words [MAX_WORDS];
  int           beat_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // The first batches of the case, up to the first item with a testbench action
  task automatic load_case();
    int found;
    int index;
    foreach (beats[i]) beats[i] = '0;
    foreach (words[i]) words[i] = '0;
    $readmemh({"tests/cases/", case_name, ".beats"}, beats);
    $readmemh({"tests/cases/", case_name, ".words"}, words);

    found = 0;
    index = 0;
    while (index < MAX_BEATS && beats[index][CTRL_VALID] === 1'b1) begin
      if (beats[index][CTRL_ITEM]) begin
        if (!beats[index][CTRL_BATCH] || beats[index][267:264] != 4'd0 || found == batches)
          break;
        found++;
      end
      index++;
    end
    beat_count = index;

    if (found == 0 || words[found - 1][83:80] !== 4'h1) begin
      $display("ERROR: case %s gives no usable batch", case_name);
      $display("FAIL");
      $finish;
    end
    batches = found;
    $display("case %s: %0d batches, %0d beats", case_name, batches, beat_count);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))   case_name  = "directed";
    if (!$value$plusargs("batches=%d", batches))  batches    = 8;
    if (!$value$plusargs("core_first=%d", core_first)) core_first = 5;
    if (!$value$plusargs("noc_first=%d", noc_first))   noc_first  = 7;
    stitched = $test$plusargs("stitched");
    load_case();
  end

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  // Edge n is the n-th rising clk_core edge. Inputs change at the falling
  // edge after it, so edge n + 1 samples them, and outputs are read there.
  // The reset is low at edges E to E + RESET_EDGES - 1, and R is the first
  // edge that samples it high again.
  int          core_edge  = 0;
  int          edge_e;
  int          edge_r;
  int          beat_index = 0;
  bit          ready_before = 1'b0;
  int          ready_edge   = -1;
  int          word_index   = 0;
  int          quiet_edges  = 0;
  logic [63:0] expected;
  logic [15:0] allowed;

  initial begin
    edge_e = core_first;
    edge_r = core_first + RESET_EDGES;
  end

  always @(posedge clk_core) core_edge++;

  always @(negedge clk_core) begin
    // Transfers at the edge just past
    if (in_tvalid && ready_before)
      beat_index++;

    if (res_tvalid === 1'b1 && res_tready) begin
      if (^res_tdata === 1'bx) begin
        fail($sformatf("res_tdata %h has unknown bits at edge %0d", res_tdata, core_edge));
      end else if (word_index >= batches) begin
        fail($sformatf("result word %h with no batch outstanding", res_tdata));
      end else begin
        allowed  = words[word_index][79:64];
        expected = words[word_index][63:0];
        if (res_tdata[63:4] !== expected[63:4] || !allowed[res_tdata[3:0]])
          fail($sformatf("result word %0d is %h, expected %h", word_index, res_tdata, expected));
        else
          $display("word %0d %h at edge %0d", word_index, res_tdata, core_edge);
      end
      word_index++;
    end

    // Control outputs
    if (core_edge >= edge_e + 1) begin
      if (in_tready === 1'bx || in_tready === 1'bz)
        fail($sformatf("in_tready unknown after edge %0d (E = %0d)", core_edge, edge_e));
      if (res_tvalid === 1'bx || res_tvalid === 1'bz)
        fail($sformatf("res_tvalid unknown after edge %0d (E = %0d)", core_edge, edge_e));
      // Once stitched, scan_out follows a chain flop and is unused in operation
      if (!stitched && scan_out !== '0)
        fail($sformatf("scan_out %h not low after edge %0d", scan_out, core_edge));
    end

    if (core_edge >= edge_e + 1 && core_edge <= edge_r + 1) begin
      if (in_tready !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("in_tready %b res_tvalid %b in reset after edge %0d", in_tready, res_tvalid, core_edge));
    end

    if (ready_edge < 0 && core_edge > edge_r + 1 && in_tready === 1'b1) begin
      ready_edge = core_edge;
      $display("in_tready high after edge %0d, R + %0d", core_edge, core_edge - edge_r);
    end
    if (ready_edge < 0 && core_edge > edge_r + 2 + READY_WITHIN)
      fail($sformatf("in_tready still low after edge %0d (R = %0d)", core_edge, edge_r));

    // Next edge
    rst_core_n   <= !(core_edge + 1 >= edge_e && core_edge + 1 < edge_r);
    ready_before  = (in_tready === 1'b1);

    // Beats are offered from the first cycle after release
    if (core_edge >= edge_r && beat_index < beat_count) begin
      in_tvalid <= 1'b1;
      in_tdata  <= beats[beat_index][255:0];
      in_tuser  <= beats[beat_index][257:256];
      in_tlast  <= beats[beat_index][CTRL_LAST];
    end else begin
      in_tvalid <= 1'b0;
      in_tdata  <= '0;
      in_tuser  <= '0;
      in_tlast  <= 1'b0;
    end

    // End of run
    if (word_index == batches && beat_index == beat_count) begin
      finish_run();
    end else if (core_edge >= MAX_CYCLES || errors > MAX_ERRORS) begin
      fail($sformatf("stopped at edge %0d with %0d of %0d beats and %0d of %0d words",
                     core_edge, beat_index, beat_count, word_index, batches));
      finish_run();
    end
  end

  // Handshake outputs just before the edge that samples them. The reset pin
  // holds both low at every edge from E, before the synchronized reset has
  // cleared anything, until the core leaves reset at R + 2.
  always @(negedge clk_core) begin
    #(CORE_PERIOD / 2.0 - 0.05);
    if (rst_core_n !== 1'b1 || (core_edge + 1 >= edge_e && core_edge + 1 <= edge_r + 2)) begin
      quiet_edges++;
      if (in_tready !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("in_tready %b res_tvalid %b at edge %0d, E + %0d", in_tready, res_tvalid, core_edge + 1,
                       core_edge + 1 - edge_e));
    end
  end

  // --------------------------------------------------------------------------
  // Fabric domain
  // --------------------------------------------------------------------------

  // Reset low at edges N to N + RESET_EDGES - 1 and high from M. pt_out is
  // zero after edges N + 2 to M + 2, then follows pt_in of the edge before.
  int           noc_edge = 0;
  int           edge_n;
  int           edge_m;
  logic [287:0] pt_sampled [2];
  int           pt_checked = 0;

  initial begin
    edge_n = noc_first;
    edge_m = noc_first + RESET_EDGES;
  end

  always @(posedge clk_noc) begin
    noc_edge++;
    pt_sampled[1] <= pt_sampled[0];
    pt_sampled[0] <= pt_in;
  end

  always @(negedge clk_noc) begin
    if (noc_edge >= edge_n + 2 && noc_edge <= edge_m + 2) begin
      if (pt_out !== '0)
        fail($sformatf("pt_out %h not zero in fabric reset after edge %0d", pt_out, noc_edge));
      pt_checked++;
    end else if (noc_edge > edge_m + 2) begin
      if (pt_out !== pt_sampled[1])
        fail($sformatf("pt_out %h after edge %0d, expected %h", pt_out, noc_edge, pt_sampled[1]));
      pt_checked++;
    end

    rst_noc_n <= !(noc_edge + 1 >= edge_n && noc_edge + 1 < edge_m);
    pt_in     <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("core: E %0d R %0d, in_tready after edge %0d, handshake low at %0d edges, %0d of %0d beats, %0d of %0d words, %0d edges",
             edge_e, edge_r, ready_edge, quiet_edges, beat_index, beat_count, word_index, batches, core_edge);
    $display("fabric: N %0d M %0d, pt_out checked after %0d edges", edge_n, edge_m, pt_checked);
    if (errors == 0 && pt_checked > 0 && ready_edge > 0 && quiet_edges == edge_r + 3 - edge_e)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  endtask

endmodule
