// ----------------------------------------------------------------------------
// mpv_result.sv  Root compare and result word stream
// ----------------------------------------------------------------------------

module mpv_result
  import mpv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_pin_n,
  input  logic                      test_mode,

  input  logic                      batch_start,
  input  logic                      batch_failed,
  input  logic [3:0]                fail_status,
  input  logic [15:0]               batch_id,

  input  logic                      inject_fire,
  input  logic                      inject_last,
  input  logic [DIGEST_WIDTH-1:0]   root_read_data,
  input  logic                      exit_valid,
  input  logic                      exit_last,
  input  logic [DIGEST_WIDTH-1:0]   exit_digest,

  output logic                      result_occupied,
  output logic                      word_written,

  output logic [RESULT_WIDTH-1:0]   res_tdata,
  output logic                      res_tvalid,
  input  logic                      res_tready
);

  localparam int NODE_WIDTH = 14;

  logic                    root_capture;
  logic                    compare_clk;
  logic [DIGEST_WIDTH-1:0] compare_root;
  logic [NODE_WIDTH-1:0]   node_count;
  logic                    result_valid;
  logic                    exit_load;
  logic                    fail_load;
  logic                    handover;
  logic [3:0]              result_status;
  logic [15:0]             result_batch_id;
  logic [NODE_WIDTH-1:0]   result_nodes;

  // --------------------------------------------------------------------------
  // Root compare register
  // --------------------------------------------------------------------------

  // The root table is read in the top job's injection cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_capture <= 1'b0;
    end else begin
      root_capture <= inject_fire && inject_last;
    end
  end

  mpv_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (root_capture),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_root <= root_read_data;
  end

  // Parents hashed
  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      node_count <= '0;
    end else if (inject_fire) begin
      node_count <= node_count + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // A fail word waits for the register like any other word. No top job can
  // hold a reservation then, because it is issued only when no fault can follow.
  assign exit_load  = exit_valid && exit_last;
  assign fail_load  = batch_failed && !word_written && !result_occupied;
  // The reset pin itself holds the port low, since result_valid and the
  // synchronized reset are undefined until the first clear after power-up.
  // The handover keeps the synchronized term only, so the pin reaches no
  // register. A word that it drops at edge E or E + 1 of a reset, with the
  // port low, would be lost at E + 2 anyway.
  // Kit cell for the gate, as for in_tready in the ingress
  logic valid_open;

  assign valid_open = result_valid && rst_n;
  assign handover   = valid_open && res_tready;

  AND2x2_ASAP7_75t_L u_valid_gate (
    .A (valid_open),
    .B (rst_pin_n),
    .Y (res_tvalid)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      result_occupied <= 1'b0;
      word_written    <= 1'b0;
    end else begin
      if (handover) begin
        result_valid <= 1'b0;
      end else if (exit_load || fail_load) begin
        result_valid <= 1'b1;
      end

      if (handover) begin
        result_occupied <= 1'b0;
      end else if ((inject_fire && inject_last) || fail_load) begin
        result_occupied <= 1'b1;
      end

      if (batch_start) begin
        word_written <= 1'b0;
      end else if (exit_load || fail_load) begin
        word_written <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exit_load) begin
      result_status   <= (exit_digest == compare_root) ? ST_PASS : ST_ROOT_MISMATCH;
      result_batch_id <= batch_id;
      result_nodes    <= node_count;
    end else if (fail_load) begin
      result_status   <= fail_status;
      result_batch_id <= batch_id;
      result_nodes    <= '0;
    end
  end

  assign res_tdata = {16'd0, 2'd0, result_nodes, result_batch_id, 12'd0, result_status};

endmodule
