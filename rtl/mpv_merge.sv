// ----------------------------------------------------------------------------
// mpv_merge.sv  Index merge and hash job issue
// ----------------------------------------------------------------------------

module mpv_merge
  import mpv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic                    batch_start,
  input  logic                    hash_start,
  input  logic                    batch_failed,
  input  logic [5:0]              depth,
  input  logic [QUEUE_ADDR:0]     leaf_count,
  input  logic                    sibling_count_load,
  input  logic [15:0]             sibling_count,
  input  logic                    siblings_done,
  output logic                    sibling_count_fault,

  output logic                    refill_request,
  output logic                    refill_queue,
  output logic [QUEUE_ADDR-1:0]   refill_entry,
  input  logic                    refill_grant,
  input  logic [INDEX_WIDTH-1:0]  index_read_data [2],

  output logic                    push_valid,
  output logic                    push_queue,
  output logic [QUEUE_ADDR-1:0]   push_entry,
  output logic [INDEX_WIDTH-1:0]  push_index,

  output logic                    job_valid,
  output logic                    job_queue,
  output logic [QUEUE_ADDR-1:0]   job_entry,
  output logic                    job_pair,
  output logic                    job_sibling_left,
  output logic [QUEUE_ADDR-1:0]   job_dest_entry,
  output logic                    job_last,
  input  logic                    job_take
);

  localparam int JOB_WIDTH = 2 * QUEUE_ADDR + 4;

  // --------------------------------------------------------------------------
  // Level state
  // --------------------------------------------------------------------------

  logic                  active;
  logic                  last_level;
  logic [4:0]            levels_left;
  logic [QUEUE_ADDR:0]   pop_remaining;
  logic [QUEUE_ADDR-1:0] pop_position;
  logic [QUEUE_ADDR:0]   read_remaining;
  logic [QUEUE_ADDR:0]   parents;
  logic                  refill_pending;

  // Head flops
  logic [2:0]                   head_valid;
  logic [INDEX_WIDTH-1:0]       head_index [3];
  logic [2:0]                   head_valid_next;
  logic [INDEX_WIDTH-1:0]       head_index_next [3];
  logic                         head_clk;

  // Sibling budget
  logic        sibling_header_seen;
  logic [15:0] siblings_left;
  logic        left_zero;
  logic        left_one;

  // Job FIFO
  logic [JOB_WIDTH-1:0] job_slot [2];
  logic [1:0]           job_count;
  logic                 job_write_pointer;
  logic                 job_read_pointer;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic one_left;
  logic two_left;
  logic pair;
  logic heads_ready;
  logic candidate;
  logic needs_sibling;
  logic left_after_zero;
  logic sibling_ok;
  logic top_ok;
  logic decide;
  logic level_done;

  assign one_left        = (pop_remaining == (QUEUE_ADDR + 1)'(1));
  assign two_left        = (pop_remaining == (QUEUE_ADDR + 1)'(2));
  assign pair            = head_valid[1] && (head_index[1][INDEX_WIDTH-1:1] == head_index[0][INDEX_WIDTH-1:1]);
  assign heads_ready     = head_valid[0] && (head_valid[1] || one_left);
  assign candidate       = active && !batch_failed && heads_ready && (job_count != 2'd2);
  assign needs_sibling   = !pair;

  assign left_after_zero = needs_sibling ? left_one : left_zero;
  assign sibling_ok      = !needs_sibling || (sibling_header_seen && !left_zero);

  // The top job waits for the whole sibling packet, so no fault can follow it
  assign top_ok          = !last_level || (sibling_header_seen && left_after_zero && siblings_done);

  assign decide          = candidate && sibling_ok && top_ok;
  assign level_done      = one_left || (two_left && pair);

  // Surplus siblings fail the batch at the top level at once. Waiting for the
  // packet end instead could fill the FIFO and stop the stream for good.
  assign sibling_count_fault = candidate && sibling_header_seen
                               && ((needs_sibling && left_zero) || (last_level && !left_after_zero));

  // --------------------------------------------------------------------------
  // Level counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      refill_queue   <= 1'b0;
      last_level     <= 1'b0;
      levels_left    <= '0;
      pop_remaining  <= '0;
      pop_position   <= '0;
      read_remaining <= '0;
      refill_entry   <= '0;
      parents        <= '0;
    end else if (hash_start) begin
      active         <= 1'b1;
      refill_queue   <= 1'b0;
      last_level     <= (depth == 6'd1);
      levels_left    <= 5'(depth - 6'd1);
      pop_remaining  <= leaf_count;
      pop_position   <= '0;
      read_remaining <= leaf_count;
      refill_entry   <= '0;
      parents        <= '0;
    end else if (batch_failed) begin
      active         <= 1'b0;
    end else begin
      if (refill_grant) begin
        read_remaining <= read_remaining - 1'b1;
        refill_entry   <= refill_entry + 1'b1;
      end

      if (decide && last_level) begin
        active <= 1'b0;
      end else if (decide && level_done) begin
        refill_queue   <= !refill_queue;
        last_level     <= (levels_left == 5'd1);
        levels_left    <= levels_left - 5'd1;
        pop_remaining  <= parents + 1'b1;
        pop_position   <= '0;
        read_remaining <= parents + 1'b1;
        refill_entry   <= '0;
        parents        <= '0;
      end else if (decide) begin
        pop_remaining  <= pop_remaining - (QUEUE_ADDR + 1)'({pair, !pair});
        pop_position   <= pop_position + QUEUE_ADDR'({pair, !pair});
        parents        <= parents + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head refill
  // --------------------------------------------------------------------------

  // A read is issued while a place will be free for its data next cycle
  assign refill_request = active && (read_remaining != '0)
                          && (!(head_valid[2] || (head_valid[1] && refill_pending)) || decide);

  always_comb begin
    logic [INDEX_WIDTH-1:0] refill_data;

    refill_data = index_read_data[refill_queue];

    if (decide && pair) begin
      head_valid_next    = {2'b00, head_valid[2]};
      head_index_next[0] = head_index[2];
      head_index_next[1] = head_index[2];
      head_index_next[2] = head_index[2];
    end else if (decide) begin
      head_valid_next    = {1'b0, head_valid[2:1]};
      head_index_next[0] = head_index[1];
      head_index_next[1] = head_index[2];
      head_index_next[2] = head_index[2];
    end else begin
      head_valid_next    = head_valid;
      head_index_next[0] = head_index[0];
      head_index_next[1] = head_index[1];
      head_index_next[2] = head_index[2];
    end

    if (refill_pending) begin
      if (!head_valid_next[0]) begin
        head_index_next[0] = refill_data;
      end else if (!head_valid_next[1]) begin
        head_index_next[1] = refill_data;
      end else begin
        head_index_next[2] = refill_data;
      end
      head_valid_next = {head_valid_next[1:0], 1'b1};
    end
  end

  mpv_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (decide || refill_pending),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_index[0] <= head_index_next[0];
    head_index[1] <= head_index_next[1];
    head_index[2] <= head_index_next[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hash_start) begin
      head_valid     <= '0;
      refill_pending <= 1'b0;
    end else begin
      head_valid     <= head_valid_next;
      refill_pending <= refill_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Sibling budget
  // --------------------------------------------------------------------------

  // The zero and one flags follow the count, so that the decision reads
  // flops rather than two 16-bit compares.
  always_ff @(posedge clk) begin
    if (!rst_n || batch_start) begin
      sibling_header_seen <= 1'b0;
      siblings_left       <= '0;
      left_zero           <= 1'b1;
      left_one            <= 1'b0;
    end else if (sibling_count_load) begin
      sibling_header_seen <= 1'b1;
      siblings_left       <= sibling_count;
      left_zero           <= (sibling_count == 16'd0);
      left_one            <= (sibling_count == 16'd1);
    end else if (decide && needs_sibling) begin
      siblings_left       <= siblings_left - 16'd1;
      left_zero           <= left_one;
      left_one            <= (siblings_left == 16'd2);
    end
  end

  // Flags against the count
  // Unknown values before the first reset do not count as a mismatch.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((left_zero == (siblings_left == 16'd0)) !== 1'b0);
      assert ((left_one == (siblings_left == 16'd1)) !== 1'b0);
    end
  end

  // --------------------------------------------------------------------------
  // Parent push
  // --------------------------------------------------------------------------

  // The push is registered, so at a level switch it meets the first refill
  // read of the same index queue, and queue control lets the write go first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= decide && !last_level;
    end
  end

  // Pushes against the level state
  // A push follows only a job below the top, so the merge is still active.
  // The next batch rewrites the entry before reading it, so no port shows a
  // stray push.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((!push_valid || active) !== 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      push_queue <= !refill_queue;
      push_entry <= parents[QUEUE_ADDR-1:0];
      push_index <= {1'b0, head_index[0][INDEX_WIDTH-1:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Job FIFO
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (decide) begin
      job_slot[job_write_pointer] <= {refill_queue, pop_position, pair, head_index[0][0],
                                      parents[QUEUE_ADDR-1:0], last_level};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || batch_failed) begin
      job_count         <= '0;
      job_write_pointer <= 1'b0;
      job_read_pointer  <= 1'b0;
    end else begin
      job_count         <= job_count + 2'(decide) - 2'(job_take);
      job_write_pointer <= job_write_pointer ^ decide;
      job_read_pointer  <= job_read_pointer ^ job_take;
    end
  end

  assign job_valid = (job_count != 2'd0);
  assign {job_queue, job_entry, job_pair, job_sibling_left, job_dest_entry, job_last} = job_slot[job_read_pointer];

endmodule
