// ----------------------------------------------------------------------------
// mpv_ingress.sv  Skid buffer, packet parser and batch checks
// ----------------------------------------------------------------------------

module mpv_ingress
  import mpv_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_pin_n,
  input  logic                          test_mode,

  input  logic [DIGEST_WIDTH-1:0]       in_tdata,
  input  logic [1:0]                    in_tuser,
  input  logic                          in_tlast,
  input  logic                          in_tvalid,
  output logic                          in_tready,

  output logic                          batch_start,
  output logic                          batch_end,
  output logic                          hash_start,
  output logic [5:0]                    depth,
  output logic [ROOT_ADDR-1:0]          root_slot,
  output logic [15:0]                   batch_id,
  output logic [QUEUE_ADDR:0]           leaf_count,
  output logic                          batch_failed,
  output logic [3:0]                    fail_status,
  input  logic                          sibling_count_fault,
  input  logic                          word_written,
  input  logic                          ring_busy,

  output logic                          root_write,
  output logic [ROOT_ADDR-1:0]          root_write_address,
  output logic [DIGEST_WIDTH-1:0]       root_write_data,
  output logic                          leaf_write,
  output logic [QUEUE_ADDR-1:0]         leaf_entry,
  output logic                          index_write,
  output logic [QUEUE_ADDR-1:0]         index_entry,
  output logic [INDEX_WIDTH-1:0]        index_value,
  output logic                          sibling_count_load,
  output logic [15:0]                   sibling_count,
  output logic                          siblings_done,
  output logic                          sibling_write_request,
  input  logic                          sibling_write_grant,
  output logic [DIGEST_WIDTH-1:0]       beat_data
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DISCARD,
    S_CONFIG,
    S_SECOND,
    S_LEAVES,
    S_THIRD,
    S_SIBLINGS,
    S_FINISH
  } parse_state_t;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [DIGEST_WIDTH-1:0] skid_data [2];
  logic [1:0]              skid_user [2];
  logic [1:0]              skid_last;
  logic [1:0]              skid_clk;
  logic [1:0]              skid_count;
  logic [1:0]              skid_count_next;
  logic                    skid_write_pointer;
  logic                    skid_read_pointer;
  logic                    skid_read_next;
  logic [3:0]              skid_read_copy;
  logic                    ready_q;
  logic                    push;
  logic                    root_take;
  logic                    root_write_pending;
  logic [ROOT_ADDR-1:0]    root_load_address;
  logic                    pop;

  // The reset pin itself holds the port low, since ready_q and the
  // synchronized reset are undefined until the first clear after power-up.
  // The skid buffer keeps the synchronized term only, so the pin reaches no
  // register. A beat that it takes at edge E or E + 1 of a reset, with the
  // port low, is cleared at E + 2, and the root table write below is held
  // back a cycle so that such a beat is never written.
  // The gate is a kit cell because synthesis otherwise folds the pin into
  // the reset bypass mux, and the pin then reaches the core's registers
  // past the mode's case analysis.
  logic ready_open;

  assign ready_open = ready_q & rst_n;
  assign push       = in_tvalid & ready_open;

  AND2x2_ASAP7_75t_L u_ready_gate (
    .A (ready_open),
    .B (rst_pin_n),
    .Y (in_tready)
  );

  for (genvar k = 0; k < 2; k++) begin : g_skid
    mpv_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (skid_write_pointer == 1'(k))),
      .test_enable (test_mode),
      .gated_clk   (skid_clk[k])
    );

    logic [DIGEST_WIDTH-1:0] data_q;
    logic [1:0]              user_q;
    logic                    last_q;

    always_ff @(posedge skid_clk[k]) begin
      data_q <= in_tdata;
      user_q <= in_tuser;
      last_q <= in_tlast;
    end

    assign skid_data[k] = data_q;
    assign skid_user[k] = user_q;
    assign skid_last[k] = last_q;
  end

  assign skid_count_next = skid_count + 2'(push) - 2'(pop);
  assign skid_read_next  = skid_read_pointer ^ pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count         <= '0;
      skid_write_pointer <= 1'b0;
      ready_q            <= 1'b0;
    end else begin
      skid_count         <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ push;
      ready_q            <= (skid_count_next != 2'd2);
    end
  end

  // Head beat
  logic       beat_valid;
  logic [1:0] beat_user;
  logic       beat_last;

  assign beat_valid = (skid_count != 2'd0);
  assign beat_user  = skid_read_pointer ? skid_user[1] : skid_user[0];
  assign beat_last  = skid_read_pointer ? skid_last[1] : skid_last[0];

  // The read pointer selects the packet type and last flag, and each quarter
  // of the beat multiplexer has its own copy of it. Synthesis would merge the
  // copies, so each register is kept.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_read_pointer <= 1'b0;
    end else begin
      skid_read_pointer <= skid_read_next;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_copy
    logic pointer_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer_q <= 1'b0;
      end else begin
        pointer_q <= skid_read_next;
      end
    end

    assign skid_read_copy[k]     = pointer_q;
    assign beat_data[64*k +: 64] = pointer_q ? skid_data[1][64*k +: 64] : skid_data[0][64*k +: 64];
  end

  // Pointer copies against the pointer
  // Unknown values before the first reset do not count as a mismatch.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((skid_read_copy == {4{skid_read_pointer}}) !== 1'b0);
    end
  end

  // --------------------------------------------------------------------------
  // Parser state
  // --------------------------------------------------------------------------

  parse_state_t state;
  parse_state_t state_next;

  logic [15:0]           beats_left;
  logic [QUEUE_ADDR-1:0] leaf_number;
  logic                  expect_index;
  logic                  leaf_end_q;

  // Batch header
  logic [5:0]          header_depth;
  logic [QUEUE_ADDR:0] header_leaf_count;
  logic [6:0]          header_load_count;
  logic                depth_bad;
  logic                count_bad;
  logic                header_length_bad;

  assign header_depth      = beat_data[5:0];
  assign header_leaf_count = beat_data[40:32];
  assign header_load_count = beat_data[54:48];

  assign depth_bad         = (header_depth == 6'd0) || (header_depth > 6'(MAX_DEPTH));
  assign count_bad         = (header_leaf_count == '0) || (header_leaf_count > (QUEUE_ADDR + 1)'(MAX_LEAVES));
  assign header_length_bad = beat_last != (header_load_count == 7'd0);

  // Beat classes
  logic last_expected;
  logic leaf_beat;
  logic sibling_header;
  logic sibling_beat;
  logic sibling_write;
  logic type_fault;
  logic length_fault;

  assign last_expected  = (beats_left == 16'd1);

  assign batch_start    = beat_valid && (state == S_IDLE) && (beat_user == PKT_CONFIG);
  assign root_take      = beat_valid && (state == S_CONFIG) && (beats_left != 16'd0);
  assign leaf_beat      = beat_valid && !batch_failed
                          && (((state == S_SECOND) && (beat_user == PKT_LEAVES)) || (state == S_LEAVES));
  assign leaf_write     = leaf_beat && !expect_index;
  assign sibling_header = beat_valid && !batch_failed && (state == S_THIRD) && (beat_user == PKT_SIBLINGS);
  assign sibling_beat   = beat_valid && !batch_failed && (state == S_SIBLINGS);
  assign sibling_write  = sibling_beat && sibling_write_grant;

  assign sibling_write_request = sibling_beat;
  assign sibling_count_load    = sibling_header;
  assign sibling_count         = beat_data[15:0];
  assign leaf_entry            = leaf_number;

  assign type_fault = beat_valid
                      && (((state == S_SECOND) && (beat_user != PKT_LEAVES))
                          || ((state == S_THIRD) && (beat_user != PKT_SIBLINGS)));

  assign length_fault = (root_take && (beat_last != last_expected))
                        || (leaf_beat && expect_index && beat_last)
                        || (leaf_write && (beat_last != last_expected))
                        || (sibling_header && (beat_last != (sibling_count == 16'd0)))
                        || (sibling_write && (beat_last != last_expected));

  // Every beat is taken at once except a sibling that the FIFO cannot take
  // and anything after the third packet of a batch that is still finishing.
  assign pop       = beat_valid && (state != S_FINISH) && !(sibling_beat && !sibling_write_grant);
  assign batch_end = (state == S_FINISH) && word_written && !ring_busy;

  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (batch_start) begin
          state_next = beat_last ? S_SECOND : S_CONFIG;
        end else if (beat_valid && !beat_last) begin
          state_next = S_DISCARD;
        end
      end
      S_DISCARD: begin
        if (beat_valid && beat_last) begin
          state_next = S_IDLE;
        end
      end
      S_CONFIG: begin
        if (beat_valid && beat_last) begin
          state_next = S_SECOND;
        end
      end
      S_SECOND: begin
        if (beat_valid) begin
          state_next = beat_last ? S_THIRD : S_LEAVES;
        end
      end
      S_LEAVES: begin
        if (beat_valid && beat_last) begin
          state_next = S_THIRD;
        end
      end
      S_THIRD: begin
        if (beat_valid) begin
          state_next = beat_last ? S_FINISH : S_SIBLINGS;
        end
      end
      S_SIBLINGS: begin
        if (pop && beat_last) begin
          state_next = S_FINISH;
        end
      end
      S_FINISH: begin
        if (batch_end) begin
          state_next = S_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left   <= '0;
      leaf_number  <= '0;
      expect_index <= 1'b0;
    end else begin
      if (batch_start) begin
        beats_left <= beat_last ? 16'(header_leaf_count) : 16'(header_load_count);
      end else if ((state == S_CONFIG) && beat_valid && beat_last) begin
        beats_left <= 16'(leaf_count);
      end else if (sibling_header) begin
        beats_left <= sibling_count;
      end else if (root_take || leaf_write || sibling_write) begin
        beats_left <= beats_left - 16'd1;
      end

      if (batch_start) begin
        leaf_number  <= '0;
        expect_index <= 1'b1;
      end else if (leaf_write) begin
        leaf_number  <= leaf_number + 1'b1;
        expect_index <= (leaf_number[2:0] == 3'd7);
      end else if (leaf_beat) begin
        expect_index <= 1'b0;
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (batch_start) begin
      depth      <= header_depth;
      root_slot  <= beat_data[13:8];
      batch_id   <= beat_data[31:16];
      leaf_count <= header_leaf_count;
    end
  end

  // Root load address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_load_address <= '0;
    end else if (batch_start) begin
      root_load_address <= beat_data[61:56];
    end else if (root_take) begin
      root_load_address <= root_load_address + 1'b1;
    end
  end

  // Root table write, one cycle after the take
  // The write is dropped unless the synchronized reset is still high in its
  // cycle, which holds for a beat taken at edge E at the latest. A beat that
  // entered the skid buffer at edge E or later is taken at E + 1 or later and
  // is not written; one pushed at E - 1 with the pin already low may be.
  logic root_data_clk;

  mpv_clock_gate u_root_data_gate (
    .clk         (clk),
    .enable      (root_take),
    .test_enable (test_mode),
    .gated_clk   (root_data_clk)
  );

  always_ff @(posedge root_data_clk) begin
    root_write_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_write_pending <= 1'b0;
    end else begin
      root_write_pending <= root_take;
    end
  end

  always_ff @(posedge clk) begin
    if (root_take) begin
      root_write_address <= root_load_address;
    end
  end

  assign root_write = root_write_pending && rst_n;

  // --------------------------------------------------------------------------
  // Leaf index holding register and checks
  // --------------------------------------------------------------------------

  logic [7:0][INDEX_WIDTH-1:0] holding;
  logic                        holding_clk;
  logic                        holding_load;
  logic [3:0]                  drain_left;
  logic [2:0]                  drain_lane;
  logic [4:0]                  drain_group;
  logic [INDEX_WIDTH-1:0]      previous_index;
  logic [INDEX_WIDTH-1:0]      range_mask;
  logic                        order_fault;
  logic                        range_fault;

  assign holding_load = leaf_beat && expect_index;

  // The register shifts down one lane per index drained, so the checks see a
  // flop output rather than a lane multiplexer. expect_index selects the load,
  // because it is high at every index beat and low while a group drains.
  mpv_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (holding_load || index_write),
    .test_enable (test_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (expect_index) begin
      holding <= beat_data;
    end else begin
      holding <= {INDEX_WIDTH'(0), holding[7:1]};
    end
  end

  // One index a cycle goes to index queue 0 while the group's digests arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left  <= '0;
      drain_lane  <= '0;
      drain_group <= '0;
    end else if (holding_load) begin
      drain_left  <= (beats_left[15:3] != '0) ? 4'd8 : {1'b0, beats_left[2:0]};
      drain_lane  <= '0;
      drain_group <= leaf_number[7:3];
    end else if (batch_failed) begin
      drain_left  <= '0;
    end else if (index_write) begin
      drain_left  <= drain_left - 4'd1;
      drain_lane  <= drain_lane + 3'd1;
    end
  end

  assign index_write = (drain_left != 4'd0) && !batch_failed;
  assign index_entry = {drain_group, drain_lane};
  assign index_value = holding[0];

  // Index writes against the batch status
  // No index is written once the batch has failed. The next batch rewrites
  // every entry before reading it, so no port shows a stray write.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(index_write && batch_failed) !== 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (index_write) begin
      previous_index <= index_value;
    end
  end

  always_comb begin
    for (int b = 0; b < INDEX_WIDTH; b++) begin
      range_mask[b] = (depth <= 6'(b));
    end
  end

  assign order_fault = index_write && (index_entry != '0) && (index_value <= previous_index);
  assign range_fault = index_write && ((index_value & range_mask) != '0);

  // --------------------------------------------------------------------------
  // Batch status
  // --------------------------------------------------------------------------

  logic       batch_fault;
  logic [3:0] batch_fault_code;

  assign batch_fault = type_fault || length_fault || order_fault || range_fault || sibling_count_fault;

  always_comb begin
    if (type_fault) begin
      batch_fault_code = ST_BAD_TYPE;
    end else if (length_fault) begin
      batch_fault_code = ST_BAD_LENGTH;
    end else if (order_fault) begin
      batch_fault_code = ST_BAD_INDEX_ORDER;
    end else if (range_fault) begin
      batch_fault_code = ST_BAD_INDEX_RANGE;
    end else begin
      batch_fault_code = ST_BAD_SIB_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_failed <= 1'b0;
      fail_status  <= ST_PASS;
    end else if (batch_start) begin
      batch_failed <= depth_bad || count_bad || header_length_bad;
      if (depth_bad) begin
        fail_status <= ST_BAD_DEPTH;
      end else if (count_bad) begin
        fail_status <= ST_BAD_LEAF_COUNT;
      end else begin
        fail_status <= ST_BAD_LENGTH;
      end
    end else if (batch_fault && !batch_failed) begin
      batch_failed <= 1'b1;
      fail_status  <= batch_fault_code;
    end
  end

  // Hashing starts once the leaf packet has ended and its last index is checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_end_q    <= 1'b0;
      siblings_done <= 1'b0;
    end else begin
      leaf_end_q <= leaf_write && last_expected && beat_last;
      if (batch_start) begin
        siblings_done <= 1'b0;
      end else if ((sibling_header && (sibling_count == 16'd0) && beat_last)
                   || (sibling_write && last_expected && beat_last)) begin
        siblings_done <= 1'b1;
      end
    end
  end

  assign hash_start = leaf_end_q && !batch_failed;

endmodule
