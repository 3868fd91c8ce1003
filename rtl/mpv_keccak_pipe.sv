// ----------------------------------------------------------------------------
// mpv_keccak_pipe.sv  Keccak-f[1600] round stage ring
// ----------------------------------------------------------------------------

module mpv_keccak_pipe #(
  parameter int TAG_WIDTH = mpv_pkg::TAG_WIDTH
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             inject_valid,
  output logic                             inject_ready,
  input  logic [mpv_pkg::RATE_WIDTH-1:0]                inject_block,
  input  logic [TAG_WIDTH-1:0]                          inject_tag,
  output logic                             exit_valid,
  output logic [mpv_pkg::DIGEST_WIDTH-1:0] exit_digest,
  output logic [TAG_WIDTH-1:0]                          exit_tag,
  output logic                             busy
);

  import mpv_pkg::*;

  localparam int                    LAST       = ROUND_STAGES - 1;
  localparam int                    PASS_WIDTH = $clog2(PASSES);
  localparam logic [PASS_WIDTH-1:0] LAST_PASS  = PASS_WIDTH'(PASSES - 1);

  // Stage registers
  logic [STATE_WIDTH-1:0]                  stage_state  [ROUND_STAGES];
  logic [ROUND_STAGES-1:0]                 stage_valid;
  logic [ROUND_STAGES-1:0][PASS_WIDTH-1:0] stage_pass;
  logic [ROUND_STAGES-1:0][TAG_WIDTH-1:0]  stage_tag;

  // Stage inputs
  logic [STATE_WIDTH-1:0]                  round_in     [ROUND_STAGES];
  logic [STATE_WIDTH-1:0]                  round_out    [ROUND_STAGES];
  logic [ROUND_STAGES-1:0][PASS_WIDTH-1:0] round_pass;
  logic [ROUND_STAGES-1:0][4:0]            round_index;
  logic [ROUND_STAGES-1:0]                 stage_enable;
  logic [ROUND_STAGES-1:0]                 stage_clk;

  logic recirculate;
  logic inject_fire;

  // Exit and injection
  assign exit_valid   = stage_valid[LAST] && (stage_pass[LAST] == LAST_PASS);
  assign exit_digest  = stage_state[LAST][DIGEST_WIDTH-1:0];
  assign exit_tag     = stage_tag[LAST];
  assign recirculate  = stage_valid[LAST] && !exit_valid;
  assign inject_ready = !stage_valid[LAST] || exit_valid;
  assign inject_fire  = inject_valid && inject_ready;
  assign busy         = |stage_valid;

  // Stage 0 source
  assign round_in[0]     = recirculate ? stage_state[LAST] : {{(STATE_WIDTH - RATE_WIDTH){1'b0}}, inject_block};
  assign round_pass[0]   = recirculate ? stage_pass[LAST] + 1'b1 : '0;
  assign stage_enable[0] = recirculate || inject_fire;

  // Later stage sources
  for (genvar s = 1; s < ROUND_STAGES; s++) begin : g_source
    assign round_in[s]     = stage_state[s - 1];
    assign round_pass[s]   = stage_pass[s - 1];
    assign stage_enable[s] = stage_valid[s - 1];
  end

  // Round datapath
  // Each stage register is written only when a job enters it, and its gate
  // covers the state alone. Control stays on clk so that one job is never
  // copied into idle stages and reset always reaches the valid bits.
  for (genvar s = 0; s < ROUND_STAGES; s++) begin : g_stage
    assign round_index[s] = 5'(round_pass[s] * ROUND_STAGES + s);

    mpv_keccak_round u_round (
      .state_in    (round_in[s]),
      .round_index (round_index[s]),
      .state_out   (round_out[s])
    );

    mpv_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[s])
    );

    logic [STATE_WIDTH-1:0] state_q;

    always_ff @(posedge stage_clk[s]) begin
      state_q <= round_out[s];
    end

    assign stage_state[s] = state_q;
  end

  // Valid bits and pass counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pass  <= '0;
    end else begin
      stage_valid <= stage_enable;
      stage_pass  <= round_pass;
    end
  end

  // Tags
  always_ff @(posedge clk) begin
    stage_tag[0] <= recirculate ? stage_tag[LAST] : inject_tag;
    for (int s = 1; s < ROUND_STAGES; s++) begin
      stage_tag[s] <= stage_tag[s - 1];
    end
  end

endmodule
