// ----------------------------------------------------------------------------
// mpv.sv  Merkle multiproof verifier slice
// ----------------------------------------------------------------------------

module mpv
  import mpv_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic [DIGEST_WIDTH-1:0] in_tdata,
  input  logic [1:0]              in_tuser,
  input  logic                    in_tlast,
  input  logic                    in_tvalid,
  output logic                    in_tready,
  output logic [RESULT_WIDTH-1:0] res_tdata,
  output logic                    res_tvalid,
  input  logic                    res_tready,
  input  logic                    clk_noc,
  input  logic                    rst_noc_n,
  input  logic [BUS_WIDTH-1:0]    pt_in,
  output logic [BUS_WIDTH-1:0]    pt_out,
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic noc_rst_n;

  mpv_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mpv_reset_sync u_noc_reset_sync (
    .clk       (clk_noc),
    .rst_n_in  (rst_noc_n),
    .test_mode (test_mode),
    .rst_n_out (noc_rst_n)
  );

  // --------------------------------------------------------------------------
  // Pass-through bus
  // --------------------------------------------------------------------------

  mpv_passthru u_passthru (
    .clk    (clk_noc),
    .rst_n  (noc_rst_n),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // Batch
  logic                    batch_start;
  logic                    batch_end;
  logic                    hash_start;
  logic [5:0]              depth;
  logic [ROOT_ADDR-1:0]    root_slot;
  logic [15:0]             batch_id;
  logic [QUEUE_ADDR:0]     leaf_count;
  logic                    batch_failed;
  logic [3:0]              fail_status;
  logic                    sibling_count_fault;
  logic                    word_written;
  logic                    result_occupied;

  // Ingress writes
  logic [DIGEST_WIDTH-1:0] beat_data;
  logic                    root_write;
  logic [ROOT_ADDR-1:0]    root_write_address;
  logic [DIGEST_WIDTH-1:0] root_write_data;
  logic                    leaf_write;
  logic [QUEUE_ADDR-1:0]   leaf_entry;
  logic                    index_write;
  logic [QUEUE_ADDR-1:0]   index_entry;
  logic [INDEX_WIDTH-1:0]  index_value;
  logic                    sibling_count_load;
  logic [15:0]             sibling_count;
  logic                    siblings_done;
  logic                    sibling_write_request;
  logic                    sibling_write_grant;

  // Merge
  logic                    refill_request;
  logic                    refill_queue;
  logic [QUEUE_ADDR-1:0]   refill_entry;
  logic                    refill_grant;
  logic                    push_valid;
  logic                    push_queue;
  logic [QUEUE_ADDR-1:0]   push_entry;
  logic [INDEX_WIDTH-1:0]  push_index;
  logic                    job_valid;
  logic                    job_queue;
  logic [QUEUE_ADDR-1:0]   job_entry;
  logic                    job_pair;
  logic                    job_sibling_left;
  logic [QUEUE_ADDR-1:0]   job_dest_entry;
  logic                    job_last;
  logic                    job_take;

  // Select and ring
  logic                    node_read_request;
  logic                    node_read_queue;
  logic [QUEUE_ADDR-1:0]   node_read_entry;
  logic [QUEUE_ADDR-1:0]   node_needed_entry;
  logic                    node_read_grant;
  logic                    sibling_read_request;
  logic                    sibling_read_grant;
  logic                    inject_valid;
  logic                    inject_ready;
  logic                    inject_fire;
  logic [RATE_WIDTH-1:0]   inject_block;
  logic [TAG_WIDTH-1:0]    inject_tag;
  logic                    exit_valid;
  logic [DIGEST_WIDTH-1:0] exit_digest;
  logic [TAG_WIDTH-1:0]    exit_tag;
  logic                    ring_busy;

  // Macro ports
  logic [1:0]              node_enable;
  logic [1:0]              node_write;
  logic [QUEUE_ADDR-1:0]   node_address [2];
  logic [DIGEST_WIDTH-1:0] node_write_data [2];
  logic [DIGEST_WIDTH-1:0] node_read_data [2];
  logic [1:0]              index_enable;
  logic [1:0]              index_write_enable;
  logic [QUEUE_ADDR-1:0]   index_address [2];
  logic [INDEX_WIDTH-1:0]  index_write_data [2];
  logic [INDEX_WIDTH-1:0]  index_read_data [2];
  logic                    sibling_enable;
  logic                    sibling_write_enable;
  logic [QUEUE_ADDR-1:0]   sibling_address;
  logic [DIGEST_WIDTH-1:0] sibling_read_data;
  logic                    root_enable;
  logic                    root_write_enable;
  logic [ROOT_ADDR-1:0]    root_address;
  logic [DIGEST_WIDTH-1:0] root_read_data;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  mpv_ingress u_ingress (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .rst_pin_n             (rst_core_n),
    .test_mode             (test_mode),
    .in_tdata              (in_tdata),
    .in_tuser              (in_tuser),
    .in_tlast              (in_tlast),
    .in_tvalid             (in_tvalid),
    .in_tready             (in_tready),
    .batch_start           (batch_start),
    .batch_end             (batch_end),
    .hash_start            (hash_start),
    .depth                 (depth),
    .root_slot             (root_slot),
    .batch_id              (batch_id),
    .leaf_count            (leaf_count),
    .batch_failed          (batch_failed),
    .fail_status           (fail_status),
    .sibling_count_fault   (sibling_count_fault),
    .word_written          (word_written),
    .ring_busy             (ring_busy),
    .root_write            (root_write),
    .root_write_address    (root_write_address),
    .root_write_data       (root_write_data),
    .leaf_write            (leaf_write),
    .leaf_entry            (leaf_entry),
    .index_write           (index_write),
    .index_entry           (index_entry),
    .index_value           (index_value),
    .sibling_count_load    (sibling_count_load),
    .sibling_count         (sibling_count),
    .siblings_done         (siblings_done),
    .sibling_write_request (sibling_write_request),
    .sibling_write_grant   (sibling_write_grant),
    .beat_data             (beat_data)
  );

  mpv_merge u_merge (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .batch_start         (batch_start),
    .hash_start          (hash_start),
    .batch_failed        (batch_failed),
    .depth               (depth),
    .leaf_count          (leaf_count),
    .sibling_count_load  (sibling_count_load),
    .sibling_count       (sibling_count),
    .siblings_done       (siblings_done),
    .sibling_count_fault (sibling_count_fault),
    .refill_request      (refill_request),
    .refill_queue        (refill_queue),
    .refill_entry        (refill_entry),
    .refill_grant        (refill_grant),
    .index_read_data     (index_read_data),
    .push_valid          (push_valid),
    .push_queue          (push_queue),
    .push_entry          (push_entry),
    .push_index          (push_index),
    .job_valid           (job_valid),
    .job_queue           (job_queue),
    .job_entry           (job_entry),
    .job_pair            (job_pair),
    .job_sibling_left    (job_sibling_left),
    .job_dest_entry      (job_dest_entry),
    .job_last            (job_last),
    .job_take            (job_take)
  );

  mpv_queue_ctrl u_queue_ctrl (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .batch_start           (batch_start),
    .batch_end             (batch_end),
    .beat_data             (beat_data),
    .root_write            (root_write),
    .root_write_address    (root_write_address),
    .leaf_write            (leaf_write),
    .leaf_entry            (leaf_entry),
    .index_write           (index_write),
    .index_entry           (index_entry),
    .index_value           (index_value),
    .sibling_write_request (sibling_write_request),
    .sibling_write_grant   (sibling_write_grant),
    .refill_request        (refill_request),
    .refill_queue          (refill_queue),
    .refill_entry          (refill_entry),
    .refill_grant          (refill_grant),
    .push_valid            (push_valid),
    .push_queue            (push_queue),
    .push_entry            (push_entry),
    .push_index            (push_index),
    .node_read_request     (node_read_request),
    .node_read_queue       (node_read_queue),
    .node_read_entry       (node_read_entry),
    .node_needed_entry     (node_needed_entry),
    .node_read_grant       (node_read_grant),
    .sibling_read_request  (sibling_read_request),
    .sibling_read_grant    (sibling_read_grant),
    .inject_fire           (inject_fire),
    .inject_tag            (inject_tag),
    .root_slot             (root_slot),
    .exit_valid            (exit_valid),
    .exit_tag              (exit_tag),
    .exit_digest           (exit_digest),
    .node_enable           (node_enable),
    .node_write            (node_write),
    .node_address          (node_address),
    .node_write_data       (node_write_data),
    .index_enable          (index_enable),
    .index_write_enable    (index_write_enable),
    .index_address         (index_address),
    .index_write_data      (index_write_data),
    .sibling_enable        (sibling_enable),
    .sibling_write_enable  (sibling_write_enable),
    .sibling_address       (sibling_address),
    .root_enable           (root_enable),
    .root_write_enable     (root_write_enable),
    .root_address          (root_address)
  );

  mpv_select u_select (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .batch_failed         (batch_failed),
    .job_valid            (job_valid),
    .job_queue            (job_queue),
    .job_entry            (job_entry),
    .job_pair             (job_pair),
    .job_sibling_left     (job_sibling_left),
    .job_dest_entry       (job_dest_entry),
    .job_last             (job_last),
    .job_take             (job_take),
    .node_read_request    (node_read_request),
    .node_read_queue      (node_read_queue),
    .node_read_entry      (node_read_entry),
    .node_needed_entry    (node_needed_entry),
    .node_read_grant      (node_read_grant),
    .node_read_data       (node_read_data),
    .sibling_read_request (sibling_read_request),
    .sibling_read_grant   (sibling_read_grant),
    .sibling_read_data    (sibling_read_data),
    .result_occupied      (result_occupied),
    .inject_valid         (inject_valid),
    .inject_ready         (inject_ready),
    .inject_fire          (inject_fire),
    .inject_block         (inject_block),
    .inject_tag           (inject_tag)
  );

  mpv_keccak_pipe #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_ring (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .inject_valid (inject_valid),
    .inject_ready (inject_ready),
    .inject_block (inject_block),
    .inject_tag   (inject_tag),
    .exit_valid   (exit_valid),
    .exit_digest  (exit_digest),
    .exit_tag     (exit_tag),
    .busy         (ring_busy)
  );

  mpv_result u_result (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_pin_n       (rst_core_n),
    .test_mode       (test_mode),
    .batch_start     (batch_start),
    .batch_failed    (batch_failed),
    .fail_status     (fail_status),
    .batch_id        (batch_id),
    .inject_fire     (inject_fire),
    .inject_last     (inject_tag[TAG_LAST]),
    .root_read_data  (root_read_data),
    .exit_valid      (exit_valid),
    .exit_last       (exit_tag[TAG_LAST]),
    .exit_digest     (exit_digest),
    .result_occupied (result_occupied),
    .word_written    (word_written),
    .res_tdata       (res_tdata),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready)
  );

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  mpv_sram_256x128 u_node_q0_lo (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (node_enable[0]),
    .write_enable (node_write[0]),
    .address      (node_address[0]),
    .write_data   (node_write_data[0][127:0]),
    .read_data    (node_read_data[0][127:0])
  );

  mpv_sram_256x128 u_node_q0_hi (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (node_enable[0]),
    .write_enable (node_write[0]),
    .address      (node_address[0]),
    .write_data   (node_write_data[0][255:128]),
    .read_data    (node_read_data[0][255:128])
  );

  mpv_sram_256x128 u_node_q1_lo (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (node_enable[1]),
    .write_enable (node_write[1]),
    .address      (node_address[1]),
    .write_data   (node_write_data[1][127:0]),
    .read_data    (node_read_data[1][127:0])
  );

  mpv_sram_256x128 u_node_q1_hi (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (node_enable[1]),
    .write_enable (node_write[1]),
    .address      (node_address[1]),
    .write_data   (node_write_data[1][255:128]),
    .read_data    (node_read_data[1][255:128])
  );

  mpv_sram_256x128 u_sib_fifo_lo (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (sibling_enable),
    .write_enable (sibling_write_enable),
    .address      (sibling_address),
    .write_data   (beat_data[127:0]),
    .read_data    (sibling_read_data[127:0])
  );

  mpv_sram_256x128 u_sib_fifo_hi (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (sibling_enable),
    .write_enable (sibling_write_enable),
    .address      (sibling_address),
    .write_data   (beat_data[255:128]),
    .read_data    (sibling_read_data[255:128])
  );

  mpv_sram_256x32 u_index_q0 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (index_enable[0]),
    .write_enable (index_write_enable[0]),
    .address      (index_address[0]),
    .write_data   (index_write_data[0]),
    .read_data    (index_read_data[0])
  );

  mpv_sram_256x32 u_index_q1 (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (index_enable[1]),
    .write_enable (index_write_enable[1]),
    .address      (index_address[1]),
    .write_data   (index_write_data[1]),
    .read_data    (index_read_data[1])
  );

  mpv_sram_64x256 u_root_table (
    .clk          (clk_core),
    .test_enable  (test_mode),
    .chip_enable  (root_enable),
    .write_enable (root_write_enable),
    .address      (root_address),
    .write_data   (root_write_data),
    .read_data    (root_read_data)
  );

endmodule
