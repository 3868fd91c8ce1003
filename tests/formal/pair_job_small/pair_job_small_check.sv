// ----------------------------------------------------------------------------
// pair_job_small_check.sv  Pair job shape on the reduced queues
// ----------------------------------------------------------------------------

// Each group of invariants is proven in its own task and assumed by the later
// ones (control, then order, then shape). An assumption is sound there because
// the earlier task shows that it holds in every reachable state.
`ifdef SHAPE_PROOF
  `define CONTROL assume
  `define ORDER   assume
  `define SHAPE   assert
`elsif ORDER_PROOF
  `define CONTROL assume
  `define ORDER   assert
`else
  `define CONTROL assert
`endif

module pair_job_small_check
  import mpv_pkg::*;
(
  input logic clk,
  input logic rst_n
);

  localparam logic [2:0] IN_IDLE     = 3'd0;
  localparam logic [2:0] IN_DISCARD  = 3'd1;
  localparam logic [2:0] IN_CONFIG   = 3'd2;
  localparam logic [2:0] IN_SECOND   = 3'd3;
  localparam logic [2:0] IN_LEAVES   = 3'd4;
  localparam logic [2:0] IN_THIRD    = 3'd5;
  localparam logic [2:0] IN_SIBLINGS = 3'd6;
  localparam logic [2:0] IN_FINISH   = 3'd7;

  localparam logic [2:0] SEL_IDLE    = 3'd0;
  localparam logic [2:0] SEL_INJECT  = 3'd4;

  localparam int LAST_STAGE = ROUND_STAGES - 1;
  localparam int JOB_PAIR   = QUEUE_ADDR + 2;
  localparam int JOB_LEFT   = QUEUE_ADDR + 1;
  localparam int GROUP_BITS = QUEUE_ADDR - 3;

  // --------------------------------------------------------------------------
  // Ghost state
  // --------------------------------------------------------------------------

  // The checks start after the first core clear, since flops hold arbitrary
  // values before it.
  logic armed = 1'b0;

  logic [QUEUE_ADDR:0] indices_written;
  logic [QUEUE_ADDR:0] level_size;
  logic                top_issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      indices_written <= '0;
      level_size      <= '0;
      top_issued      <= 1'b0;
    end else begin
      if (u_ingress.batch_start) begin
        indices_written <= '0;
      end else if (u_ingress.index_write) begin
        indices_written <= indices_written + 1'b1;
      end

      if (u_merge.hash_start) begin
        level_size <= u_merge.leaf_count;
      end else if (u_merge.decide && u_merge.level_done && !u_merge.last_level) begin
        level_size <= u_merge.parents + 1'b1;
      end

      if (u_ingress.batch_start) begin
        top_issued <= 1'b0;
      end else if (u_merge.decide && u_merge.last_level) begin
        top_issued <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ingress phase
  // --------------------------------------------------------------------------

  logic [2:0] in_state;
  logic       failed;
  logic       in_idle;
  logic       in_front;
  logic       in_back;
  logic       leaf_phase;

  assign in_state   = u_ingress.state;
  assign failed     = u_ingress.batch_failed;
  assign in_idle    = (in_state == IN_IDLE) || (in_state == IN_DISCARD);
  assign in_front   = (in_state == IN_CONFIG) || (in_state == IN_SECOND) || (in_state == IN_LEAVES);
  assign in_back    = (in_state == IN_THIRD) || (in_state == IN_SIBLINGS) || (in_state == IN_FINISH);
  assign leaf_phase = !failed && (in_front || u_ingress.leaf_end_q);

  // Index count the current group will reach
  // Only the low GROUP_BITS bits of the five-bit drain group are read. With
  // the reduced package the bits above them are x.
  logic [GROUP_BITS-1:0] drain_group;
  logic [QUEUE_ADDR+1:0] group_end;

  assign drain_group = u_ingress.drain_group[GROUP_BITS-1:0];
  assign group_end   = ((QUEUE_ADDR + 2)'(drain_group) * 8 + 8 < (QUEUE_ADDR + 2)'(u_ingress.leaf_count))
                       ? (QUEUE_ADDR + 2)'(drain_group) * 8 + 8
                       : (QUEUE_ADDR + 2)'(u_ingress.leaf_count);

  // --------------------------------------------------------------------------
  // Top jobs in flight
  // --------------------------------------------------------------------------

  logic [2:0] fifo_top;
  logic       select_top;
  logic [2:0] ring_top;
  logic [2:0] top_jobs;

  always_comb begin
    fifo_top = '0;
    if (u_merge.job_count != 2'd0) begin
      fifo_top = fifo_top + 3'(u_merge.job_slot[u_merge.job_read_pointer][0]);
    end
    if (u_merge.job_count == 2'd2) begin
      fifo_top = fifo_top + 3'(u_merge.job_slot[!u_merge.job_read_pointer][0]);
    end

    ring_top = '0;
    for (int s = 0; s < ROUND_STAGES; s++) begin
      ring_top = ring_top + 3'(u_ring.stage_valid[s] && u_ring.stage_tag[s][TAG_LAST]);
    end
  end

  assign select_top = (u_select.state != SEL_IDLE) && u_select.current_last;
  assign top_jobs   = fifo_top + 3'(select_top) + ring_top;

  // --------------------------------------------------------------------------
  // Merge window
  // --------------------------------------------------------------------------

  logic                   read_queue;
  logic                   push_to_read;
  logic                   push_to_write;
  logic [1:0]             heads;
  logic [QUEUE_ADDR:0]    reads_done;
  logic [QUEUE_ADDR:0]    pops_done;
  logic [INDEX_WIDTH-1:0] read_data;
  logic [INDEX_WIDTH-1:0] read_next_word;
  logic [INDEX_WIDTH-1:0] last_head;
  logic [INDEX_WIDTH-1:0] last_read;
  logic [INDEX_WIDTH-1:0] next_index;
  logic [INDEX_WIDTH-1:0] last_push;
  logic [INDEX_WIDTH-1:0] last_pushed;
  logic                   pushed_queue;
  logic [QUEUE_ADDR:0]    pushed_count;
  logic [INDEX_WIDTH-1:0] pushed_word;
  logic [INDEX_WIDTH-1:0] written_word;

  assign read_queue    = u_merge.refill_queue;
  assign push_to_read  = u_merge.push_valid && (u_merge.push_queue == read_queue);
  assign push_to_write = u_merge.push_valid && (u_merge.push_queue != read_queue);
  assign heads         = 2'(u_merge.head_valid[0]) + 2'(u_merge.head_valid[1]) + 2'(u_merge.head_valid[2]);
  assign reads_done    = level_size - u_merge.read_remaining;
  assign pops_done     = reads_done - (QUEUE_ADDR + 1)'(heads) - (QUEUE_ADDR + 1)'(u_merge.refill_pending);
  assign read_data     = read_queue ? u_index_q1.u_macro.rd_out : u_index_q0.u_macro.rd_out;

  assign read_next_word = read_queue ? u_index_q1.u_macro.mem[u_merge.refill_entry]
                                     : u_index_q0.u_macro.mem[u_merge.refill_entry];

  assign last_head  = u_merge.head_valid[2] ? u_merge.head_index[2]
                      : (u_merge.head_valid[1] ? u_merge.head_index[1] : u_merge.head_index[0]);
  assign last_read  = u_merge.refill_pending ? read_data : last_head;
  assign next_index = u_merge.head_valid[0] ? u_merge.head_index[0]
                      : (u_merge.refill_pending ? read_data : read_next_word);

  // Last parent written to the index queues, and where it lies
  always_ff @(posedge clk) begin
    if (u_merge.push_valid) begin
      last_pushed <= u_merge.push_index;
    end
  end

  assign pushed_queue = push_to_read ? read_queue : !read_queue;
  assign pushed_count = push_to_read ? level_size - 1'b1 : u_merge.parents - (QUEUE_ADDR + 1)'(push_to_write);
  assign pushed_word  = pushed_queue ? u_index_q1.u_macro.mem[QUEUE_ADDR'(pushed_count - 1'b1)]
                                     : u_index_q0.u_macro.mem[QUEUE_ADDR'(pushed_count - 1'b1)];
  assign last_push    = push_to_write ? u_merge.push_index : last_pushed;

  assign written_word = u_index_q0.u_macro.mem[QUEUE_ADDR'(indices_written - 1'b1)];

  // --------------------------------------------------------------------------
  // Sorted prefix of each index queue
  // --------------------------------------------------------------------------

  logic [QUEUE_ADDR:0] sorted_length [2];

  always_comb begin
    sorted_length[0] = '0;
    sorted_length[1] = '0;
    if (u_merge.active) begin
      sorted_length[read_queue]  = level_size - (QUEUE_ADDR + 1)'(push_to_read);
      sorted_length[!read_queue] = u_merge.parents - (QUEUE_ADDR + 1)'(push_to_write);
    end else if (leaf_phase) begin
      sorted_length[0] = indices_written;
    end
  end

  // --------------------------------------------------------------------------
  // Control invariants
  // --------------------------------------------------------------------------

  always_comb begin
    if (armed) begin
      // Leaf load
      `CONTROL (u_ingress.drain_left <= 4'd8);
      `CONTROL ((u_ingress.drain_left == '0) || (in_state == IN_LEAVES) || ((in_state == IN_THIRD) && failed));
      `CONTROL (!(in_front || in_back) || failed
                || ((u_ingress.leaf_count != '0) && (u_ingress.leaf_count <= (QUEUE_ADDR + 1)'(MAX_LEAVES))
                    && (u_ingress.depth != '0) && (u_ingress.depth <= 6'(MAX_DEPTH))));
      `CONTROL (!((in_state == IN_CONFIG) || (in_state == IN_SECOND)) || failed
                || (u_ingress.expect_index && (u_ingress.leaf_number == '0) && (indices_written == '0)));
      `CONTROL (!((in_state == IN_SECOND) || (in_state == IN_LEAVES)) || failed
                || ((u_ingress.beats_left == 16'(u_ingress.leaf_count) - 16'(u_ingress.leaf_number))
                    && ((QUEUE_ADDR + 1)'(u_ingress.leaf_number) < u_ingress.leaf_count)));
      `CONTROL (!((in_state == IN_LEAVES) && u_ingress.expect_index) || failed
                || ((u_ingress.leaf_number[2:0] == 3'd0) && (u_ingress.drain_left == '0)
                    && (indices_written == (QUEUE_ADDR + 1)'(u_ingress.leaf_number))));
      `CONTROL (!((in_state == IN_LEAVES) && !u_ingress.expect_index) || failed
                || ((drain_group == u_ingress.leaf_number[QUEUE_ADDR-1:3])
                    && ((QUEUE_ADDR + 2)'(indices_written) + (QUEUE_ADDR + 2)'(u_ingress.drain_left) == group_end)
                    && (indices_written >= (QUEUE_ADDR + 1)'(u_ingress.leaf_number))
                    && ((u_ingress.drain_left == '0)
                        || (indices_written == {1'b0, drain_group, u_ingress.drain_lane}))));
      `CONTROL (!u_ingress.leaf_end_q || (in_state == IN_THIRD));
      `CONTROL (!u_ingress.leaf_end_q || failed
                || ((indices_written == u_ingress.leaf_count) && (u_ingress.drain_left == '0)));
      `CONTROL (!u_ingress.siblings_done || (in_state == IN_FINISH) || in_idle);

      // Batch phases
      `CONTROL (!(in_back && !failed)
                || ((2'(u_ingress.leaf_end_q) + 2'(u_merge.active) + 2'(top_issued)) == 2'd1));
      `CONTROL (!u_merge.active
                || (in_back && !u_ingress.leaf_end_q && !top_issued && (top_jobs == '0) && !u_result.word_written));
      `CONTROL (!(in_idle || in_front) || (!u_merge.active && !u_ingress.leaf_end_q && (top_jobs == '0)));
      `CONTROL (!in_front || !top_issued);
      `CONTROL (!in_front || failed || !u_result.word_written);
      `CONTROL (!u_ingress.leaf_end_q || failed
                || ((top_jobs == '0) && !u_result.word_written && !top_issued));
      `CONTROL (!(top_issued && in_back && !failed)
                || ((in_state == IN_FINISH) && ((3'(u_result.word_written) + top_jobs) == 3'd1)));
      `CONTROL (top_jobs <= 3'd1);
      `CONTROL ((top_jobs == '0) || (!failed && top_issued && (in_state == IN_FINISH)));
      `CONTROL (!(failed && u_result.word_written)
                || ((u_merge.job_count == '0) && (u_select.state == SEL_IDLE)));

      // Job FIFO, select and ring
      `CONTROL (u_merge.job_count != 2'd3);
      `CONTROL (u_merge.job_write_pointer == (u_merge.job_read_pointer ^ u_merge.job_count[0]));
      `CONTROL (u_select.state <= SEL_INJECT);
      `CONTROL (u_ring.exit_valid == (u_ring.stage_valid[LAST_STAGE] && (u_ring.stage_pass[LAST_STAGE] == 3'(PASSES - 1))));
      `CONTROL (u_ring.exit_tag == (u_ring.exit_valid ? u_ring.stage_tag[LAST_STAGE] : '0));
      `CONTROL (u_ring.recirculate == (u_ring.stage_valid[LAST_STAGE] && (u_ring.stage_pass[LAST_STAGE] != 3'(PASSES - 1))));
      `CONTROL (u_ring.inject_ready == !u_ring.recirculate);
      `CONTROL (!u_merge.push_valid || u_merge.active);

      // Level window
      if (u_merge.active) begin
        `CONTROL (u_merge.head_valid inside {3'b000, 3'b001, 3'b011, 3'b111});
        `CONTROL ((level_size != '0) && (level_size <= (QUEUE_ADDR + 1)'(QUEUE_DEPTH)));
        `CONTROL (u_merge.read_remaining <= level_size);
        `CONTROL (u_merge.pop_remaining
                  == (QUEUE_ADDR + 1)'(heads) + (QUEUE_ADDR + 1)'(u_merge.refill_pending) + u_merge.read_remaining);
        `CONTROL ((u_merge.pop_remaining != '0) && (u_merge.pop_remaining <= level_size));
        `CONTROL ((3'(heads) + 3'(u_merge.refill_pending)) <= 3'd3);
        `CONTROL (u_merge.refill_entry == reads_done[QUEUE_ADDR-1:0]);
        `CONTROL (u_merge.pop_position == pops_done[QUEUE_ADDR-1:0]);
        `CONTROL (u_merge.parents <= pops_done);
        `CONTROL (u_merge.last_level == (u_merge.levels_left == '0));
        `CONTROL (!push_to_read
                  || ((u_merge.push_entry == QUEUE_ADDR'(level_size - 1'b1)) && (reads_done == '0)
                      && (u_merge.parents == '0)));
        `CONTROL (!push_to_write
                  || ((u_merge.parents != '0) && (u_merge.push_entry == QUEUE_ADDR'(u_merge.parents - 1'b1))));
      end
    end
  end

`ifdef ORDER

  // --------------------------------------------------------------------------
  // Index order
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < QUEUE_DEPTH - 1; i++) begin : g_sorted
    always_comb begin
      if (armed) begin
        queue0_sorted: `ORDER ((sorted_length[0] <= (QUEUE_ADDR + 1)'(i + 1))
                               || (u_index_q0.u_macro.mem[i] < u_index_q0.u_macro.mem[i + 1]));
        queue1_sorted: `ORDER ((sorted_length[1] <= (QUEUE_ADDR + 1)'(i + 1))
                               || (u_index_q1.u_macro.mem[i] < u_index_q1.u_macro.mem[i + 1]));
      end
    end
  end

  always_comb begin
    if (armed) begin
      // Last index written
      last_written: `ORDER (!leaf_phase || (indices_written == '0) || (u_ingress.previous_index == written_word));

      if (u_merge.active) begin
        // Heads and the unread entries
        heads_first: `ORDER (!u_merge.head_valid[1] || (u_merge.head_index[0] < u_merge.head_index[1]));
        heads_second: `ORDER (!u_merge.head_valid[2] || (u_merge.head_index[1] < u_merge.head_index[2]));
        refill_after_heads: `ORDER (!(u_merge.refill_pending && u_merge.head_valid[0]) || (last_head < read_data));
        unread_after_heads: `ORDER (!(u_merge.refill_pending || u_merge.head_valid[0])
                                    || (u_merge.read_remaining == '0) || (last_read < read_next_word));

        // Parent pushes
        push_stored: `ORDER ((pushed_count == '0) || (pushed_word == last_pushed));
        push_ascending: `ORDER (!u_merge.push_valid || (pushed_count == '0) || (last_pushed < u_merge.push_index));
        push_below_next: `ORDER ((u_merge.parents == '0) || (last_push < {1'b0, next_index[INDEX_WIDTH-1:1]}));
      end
    end
  end

`endif

`ifdef SHAPE

  // --------------------------------------------------------------------------
  // Pair jobs
  // --------------------------------------------------------------------------

  always_comb begin
    if (armed) begin
      // Decision and job FIFO
      pair_decision: `SHAPE (!(u_merge.decide && u_merge.pair) || !u_merge.head_index[0][0]);
      if (u_merge.job_count != 2'd0) begin
        job_first: `SHAPE (!(u_merge.job_slot[u_merge.job_read_pointer][JOB_PAIR]
                             && u_merge.job_slot[u_merge.job_read_pointer][JOB_LEFT]));
      end
      if (u_merge.job_count == 2'd2) begin
        job_second: `SHAPE (!(u_merge.job_slot[!u_merge.job_read_pointer][JOB_PAIR]
                              && u_merge.job_slot[!u_merge.job_read_pointer][JOB_LEFT]));
      end

      // Select unit input
      if (u_select.job_take) begin
        select_input: `SHAPE (!(u_select.job_pair && u_select.job_sibling_left));
      end
    end
  end

`endif

`ifdef COVER_RUN

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  // Each proven property needs a reachable trace through it, or it could hold
  // only because the merge or the select unit never runs.
  always_comb begin
    if (armed) begin
      pair_taken: cover (u_select.job_take && u_select.job_pair);
      left_sibling_taken: cover (u_select.job_take && !u_select.job_pair && u_select.job_sibling_left);
      parent_pair: cover (u_merge.decide && u_merge.pair && u_merge.refill_queue);
      push_to_level: cover (u_merge.active && push_to_read);
      second_group: cover (u_merge.decide && (u_merge.pop_position >= QUEUE_ADDR'(8)));
      top_above_leaves: cover (u_merge.decide && u_merge.last_level && u_merge.refill_queue);
    end
  end

`endif

endmodule

bind mpv pair_job_small_check u_pair_job_small_check (
  .clk   (clk_core),
  .rst_n (core_rst_n)
);
