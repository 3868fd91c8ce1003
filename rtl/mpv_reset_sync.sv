// ----------------------------------------------------------------------------
// mpv_reset_sync.sv  Two-flop reset synchronizer
// ----------------------------------------------------------------------------

module mpv_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_stage1;
  logic sync_stage2;

  // Both edges of the reset are synchronized. An asynchronous assertion fanned
  // out to every synchronous clear could land inside their setup windows.
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : sync_stage2;

endmodule
