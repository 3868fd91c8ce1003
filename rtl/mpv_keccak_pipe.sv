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
  localparam int                    LANES      = STATE_WIDTH / 64;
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
  logic [ROUND_STAGES-1:0][TAG_WIDTH-1:0]  round_tag;
  logic [ROUND_STAGES-1:0]                 stage_enable;
  logic [ROUND_STAGES-1:0]                 stage_clk;

  // Last stage decisions, registered
  logic                   exit_next;
  logic                   recirculate_next;
  logic [PASS_WIDTH-1:0]  first_pass_next;
  logic                   recirculate;
  logic [LANES-1:0]       recirculate_lane;
  logic [PASS_WIDTH-1:0]  first_pass;
  logic [4:0]             first_index;
  logic [STATE_WIDTH-1:0] inject_state;
  logic                   inject_fire;

  assign exit_digest  = stage_state[LAST][DIGEST_WIDTH-1:0];
  assign inject_fire  = inject_valid && inject_ready;
  assign busy         = |stage_valid;
  assign inject_state = {{(STATE_WIDTH - RATE_WIDTH){1'b0}}, inject_block};

  // --------------------------------------------------------------------------
  // Exit and recirculation
  // --------------------------------------------------------------------------

  // Stage LAST loads the valid bit, pass count and tag on its inputs at the
  // next edge, so the exit, the recirculation and stage 0's pass are decided
  // a cycle early and come from flops. The exit tag is zero outside exit
  // cycles, so a decoded field of the tag serves as a qualified select.
  assign exit_next        = stage_enable[LAST] && (round_pass[LAST] == LAST_PASS);
  assign recirculate_next = stage_enable[LAST] && (round_pass[LAST] != LAST_PASS);
  assign first_pass_next  = recirculate_next ? round_pass[LAST] + 1'b1 : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_valid   <= 1'b0;
      exit_tag     <= '0;
      inject_ready <= 1'b1;
      first_pass   <= '0;
      first_index  <= '0;
    end else begin
      exit_valid   <= exit_next;
      exit_tag     <= exit_next ? round_tag[LAST] : '0;
      inject_ready <= !recirculate_next;
      first_pass   <= first_pass_next;
      first_index  <= 5'(first_pass_next * ROUND_STAGES);
    end
  end

  // One select per lane of the stage 0 multiplexer and one for the stage 0
  // gate and tag. Synthesis would merge the copies, so each register is kept.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recirculate <= 1'b0;
    end else begin
      recirculate <= recirculate_next;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic select_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select_q <= 1'b0;
      end else begin
        select_q <= recirculate_next;
      end
    end

    assign recirculate_lane[j]     = select_q;
    assign round_in[0][64*j +: 64] = select_q ? stage_state[LAST][64*j +: 64] : inject_state[64*j +: 64];
  end

  // Registered decisions against the last stage
  // Unknown values before the first reset do not count as a mismatch.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((exit_valid == (stage_valid[LAST] && (stage_pass[LAST] == LAST_PASS))) !== 1'b0);
      assert ((inject_ready == !(stage_valid[LAST] && (stage_pass[LAST] != LAST_PASS))) !== 1'b0);
      assert ((recirculate_lane == {LANES{stage_valid[LAST] && (stage_pass[LAST] != LAST_PASS)}}) !== 1'b0);
      assert ((recirculate == (stage_valid[LAST] && (stage_pass[LAST] != LAST_PASS))) !== 1'b0);
      assert ((exit_tag == ((stage_valid[LAST] && (stage_pass[LAST] == LAST_PASS)) ? stage_tag[LAST] : '0)) !== 1'b0);
      assert ((first_pass == (recirculate ? stage_pass[LAST] + 1'b1 : '0)) !== 1'b0);
      assert ((first_index == 5'(first_pass * ROUND_STAGES)) !== 1'b0);
    end
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  // Stage 0 source
  assign round_pass[0]   = first_pass;
  assign round_index[0]  = first_index;
  assign round_tag[0]    = recirculate ? stage_tag[LAST] : inject_tag;
  assign stage_enable[0] = recirculate || inject_fire;

  // Later stage sources
  for (genvar s = 1; s < ROUND_STAGES; s++) begin : g_source
    assign round_in[s]     = stage_state[s - 1];
    assign round_pass[s]   = stage_pass[s - 1];
    assign round_index[s]  = 5'(round_pass[s] * ROUND_STAGES + s);
    assign round_tag[s]    = stage_tag[s - 1];
    assign stage_enable[s] = stage_valid[s - 1];
  end

  // Round datapath
  // Each stage register is written only when a job enters it, and its gate
  // covers the state alone. Control stays on clk so that one job is never
  // copied into idle stages and reset always reaches the valid bits.
  for (genvar s = 0; s < ROUND_STAGES; s++) begin : g_stage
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
    stage_tag <= round_tag;
  end

endmodule
