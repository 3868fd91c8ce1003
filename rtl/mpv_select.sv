// ----------------------------------------------------------------------------
// mpv_select.sv  Child reads, absorb register and ring injection
// ----------------------------------------------------------------------------

module mpv_select
  import mpv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        batch_failed,

  input  logic                        job_valid,
  input  logic                        job_queue,
  input  logic [QUEUE_ADDR-1:0]       job_entry,
  input  logic                        job_pair,
  input  logic                        job_sibling_left,
  input  logic [QUEUE_ADDR-1:0]       job_dest_entry,
  input  logic                        job_last,
  output logic                        job_take,

  output logic                        node_read_request,
  output logic                        node_read_queue,
  output logic [QUEUE_ADDR-1:0]       node_read_entry,
  output logic [QUEUE_ADDR-1:0]       node_needed_entry,
  input  logic                        node_read_grant,
  input  logic [DIGEST_WIDTH-1:0]     node_read_data [2],
  output logic                        sibling_read_request,
  input  logic                        sibling_read_grant,
  input  logic [DIGEST_WIDTH-1:0]     sibling_read_data,

  input  logic                        result_occupied,
  output logic                        inject_valid,
  input  logic                        inject_ready,
  output logic                        inject_fire,
  output logic [RATE_WIDTH-1:0]       inject_block,
  output logic [TAG_WIDTH-1:0]        inject_tag
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_READ_FIRST,
    S_READ_SECOND,
    S_CAPTURE,
    S_INJECT
  } select_state_t;

  select_state_t state;
  select_state_t state_next;

  // Current job
  logic                  current_queue;
  logic [QUEUE_ADDR-1:0] current_entry;
  logic [QUEUE_ADDR-1:0] current_needed;
  logic                  current_pair;
  logic                  current_sibling_left;
  logic [QUEUE_ADDR-1:0] current_dest_entry;
  logic                  current_last;

  logic capture_first;
  logic capture_second;
  logic first_request;
  logic second_grant;

  // --------------------------------------------------------------------------
  // Job sequence
  // --------------------------------------------------------------------------

  assign inject_valid = (state == S_INJECT);
  assign inject_fire  = inject_valid && inject_ready;
  assign job_take     = job_valid && !batch_failed && ((state == S_IDLE) || inject_fire);

  // The first read waits until both node children are written and, for the
  // top job, until the result register is free. Between the reads and the
  // exit a job can then wait only for a ring slot.
  assign first_request        = (state == S_READ_FIRST) && (!current_last || !result_occupied);
  assign node_read_request    = first_request || ((state == S_READ_SECOND) && current_pair);
  assign node_read_queue      = current_queue;
  assign node_read_entry      = (state == S_READ_SECOND) ? current_needed : current_entry;
  assign node_needed_entry    = current_needed;
  assign sibling_read_request = (state == S_READ_SECOND) && !current_pair;
  assign second_grant         = current_pair ? node_read_grant : sibling_read_grant;
  assign capture_second       = (state == S_CAPTURE);

  always_comb begin
    if (batch_failed) begin
      state_next = S_IDLE;
    end else if (state == S_IDLE) begin
      state_next = job_take ? S_READ_FIRST : S_IDLE;
    end else if (state == S_READ_FIRST) begin
      state_next = node_read_grant ? S_READ_SECOND : S_READ_FIRST;
    end else if (state == S_READ_SECOND) begin
      state_next = second_grant ? S_CAPTURE : S_READ_SECOND;
    end else if (state == S_CAPTURE) begin
      state_next = S_INJECT;
    end else if (job_take) begin
      state_next = S_READ_FIRST;
    end else begin
      state_next = inject_ready ? S_IDLE : S_INJECT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      capture_first <= 1'b0;
    end else begin
      state         <= state_next;
      capture_first <= (state == S_READ_FIRST) && node_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      current_queue        <= job_queue;
      current_entry        <= job_entry;
      current_needed       <= job_entry + QUEUE_ADDR'(job_pair);
      current_pair         <= job_pair;
      current_sibling_left <= job_sibling_left;
      current_dest_entry   <= job_dest_entry;
      current_last         <= job_last;
    end
  end

  // --------------------------------------------------------------------------
  // Absorb register
  // --------------------------------------------------------------------------

  // The node read fills the left half unless its sibling goes left. The
  // second read fills the other half, from the node queue or the FIFO.
  logic                    load_left;
  logic                    load_right;
  logic                    left_clk;
  logic                    right_clk;
  logic [DIGEST_WIDTH-1:0] node_data;
  logic [DIGEST_WIDTH-1:0] absorb_left;
  logic [DIGEST_WIDTH-1:0] absorb_right;

  assign node_data  = node_read_data[current_queue];
  assign load_left  = (capture_first && !(!current_pair && current_sibling_left))
                      || (capture_second && !current_pair && current_sibling_left);
  assign load_right = (capture_second && (current_pair || !current_sibling_left))
                      || (capture_first && !current_pair && current_sibling_left);

  mpv_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (load_left),
    .test_enable (test_mode),
    .gated_clk   (left_clk)
  );

  mpv_clock_gate u_right_gate (
    .clk         (clk),
    .enable      (load_right),
    .test_enable (test_mode),
    .gated_clk   (right_clk)
  );

  always_ff @(posedge left_clk) begin
    absorb_left <= capture_second ? sibling_read_data : node_data;
  end

  always_ff @(posedge right_clk) begin
    absorb_right <= (capture_second && !current_pair) ? sibling_read_data : node_data;
  end

  // Rate block with SHA3-256 padding
  always_comb begin
    inject_block             = '0;
    inject_block[255:0]      = absorb_left;
    inject_block[511:256]    = absorb_right;
    inject_block[519:512]    = 8'h06;
    inject_block[1087]       = 1'b1;
  end

  // The node queue write is decoded here, so the ring exit needs no decode
  always_comb begin
    inject_tag[QUEUE_ADDR-1:0] = current_dest_entry;
    inject_tag[TAG_Q0_LOW]     = !current_last && current_queue;
    inject_tag[TAG_Q0_HIGH]    = !current_last && current_queue;
    inject_tag[TAG_Q1]         = !current_last && !current_queue;
    inject_tag[TAG_LAST]       = current_last;
  end

endmodule
