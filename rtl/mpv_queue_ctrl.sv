// ----------------------------------------------------------------------------
// mpv_queue_ctrl.sv  Macro port arbitration and queue pointers
// ----------------------------------------------------------------------------

module mpv_queue_ctrl
  import mpv_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        batch_start,
  input  logic                        batch_end,

  // Ingress
  input  logic [DIGEST_WIDTH-1:0]     beat_data,
  input  logic                        root_write,
  input  logic [ROOT_ADDR-1:0]        root_write_address,
  input  logic                        leaf_write,
  input  logic [QUEUE_ADDR-1:0]       leaf_entry,
  input  logic                        index_write,
  input  logic [QUEUE_ADDR-1:0]       index_entry,
  input  logic [INDEX_WIDTH-1:0]      index_value,
  input  logic                        sibling_write_request,
  output logic                        sibling_write_grant,

  // Merge
  input  logic                        refill_request,
  input  logic                        refill_queue,
  input  logic [QUEUE_ADDR-1:0]       refill_entry,
  output logic                        refill_grant,
  input  logic                        push_valid,
  input  logic                        push_queue,
  input  logic [QUEUE_ADDR-1:0]       push_entry,
  input  logic [INDEX_WIDTH-1:0]      push_index,

  // Select and result
  input  logic                        node_read_request,
  input  logic                        node_read_queue,
  input  logic [QUEUE_ADDR-1:0]       node_read_entry,
  input  logic [QUEUE_ADDR-1:0]       node_needed_entry,
  output logic                        node_read_grant,
  input  logic                        sibling_read_request,
  output logic                        sibling_read_grant,
  input  logic                        inject_fire,
  input  logic [TAG_WIDTH-1:0]        inject_tag,
  input  logic [ROOT_ADDR-1:0]        root_slot,

  // Ring exit
  input  logic                        exit_valid,
  input  logic [TAG_WIDTH-1:0]        exit_tag,
  input  logic [DIGEST_WIDTH-1:0]     exit_digest,

  // Node queues
  output logic [1:0]                  node_enable,
  output logic [1:0]                  node_write,
  output logic [QUEUE_ADDR-1:0]       node_address [2],
  output logic [DIGEST_WIDTH-1:0]     node_write_data [2],

  // Index queues
  output logic [1:0]                  index_enable,
  output logic [1:0]                  index_write_enable,
  output logic [QUEUE_ADDR-1:0]       index_address [2],
  output logic [INDEX_WIDTH-1:0]      index_write_data [2],

  // Sibling FIFO
  output logic                        sibling_enable,
  output logic                        sibling_write_enable,
  output logic [QUEUE_ADDR-1:0]       sibling_address,

  // Root table
  output logic                        root_enable,
  output logic                        root_write_enable,
  output logic [ROOT_ADDR-1:0]        root_address
);

  // --------------------------------------------------------------------------
  // Node queues
  // --------------------------------------------------------------------------

  localparam int HALF = DIGEST_WIDTH / 2;

  logic [QUEUE_ADDR-1:0] exit_entry;
  logic                  inject_last;
  logic [QUEUE_ADDR-1:0] inject_entry;
  logic [QUEUE_ADDR:0]   written [2];
  logic [1:0]            exit_write_queue;
  logic                  exit_write_high;
  logic [1:0]            inject_write_queue;
  logic [1:0]            level_restart;

  // The ring zeroes its exit tag outside exit cycles, so the tag's write bits
  // are registered write selects. Queue 0's upper half has its own copy.
  assign exit_write_queue   = {exit_tag[TAG_Q1], exit_tag[TAG_Q0_LOW]};
  assign exit_write_high    = exit_tag[TAG_Q0_HIGH];
  assign exit_entry         = exit_tag[QUEUE_ADDR-1:0];
  assign inject_write_queue = {inject_tag[TAG_Q1], inject_tag[TAG_Q0_LOW]};
  assign inject_last        = inject_tag[TAG_LAST];
  assign inject_entry       = inject_tag[QUEUE_ADDR-1:0];

  // A ring exit writes first and a child read of that queue waits a cycle
  assign node_read_grant = node_read_request
                           && ((QUEUE_ADDR + 1)'(node_needed_entry) < written[node_read_queue])
                           && !exit_write_queue[node_read_queue];

  for (genvar q = 0; q < 2; q++) begin : g_node
    // The first job of a level clears the count of the queue it will fill,
    // since every read of that queue's previous level is done by then.
    assign level_restart[q] = inject_fire && inject_write_queue[q] && (inject_entry == '0);

    assign node_write[q]   = exit_write_queue[q] || ((q == 0) && leaf_write);
    assign node_enable[q]  = node_write[q] || (node_read_grant && (node_read_queue == 1'(q)));
    assign node_address[q] = exit_write_queue[q] ? exit_entry
                             : (((q == 0) && leaf_write) ? leaf_entry : node_read_entry);

    always_ff @(posedge clk) begin
      if (!rst_n || batch_start) begin
        written[q] <= '0;
      end else if (exit_write_queue[q]) begin
        written[q] <= exit_entry + 1'b1;
      end else if (level_restart[q]) begin
        written[q] <= '0;
      end else if ((q == 0) && leaf_write) begin
        written[q] <= written[q] + 1'b1;
      end
    end
  end

  assign node_write_data[0][HALF-1:0]            = exit_write_queue[0] ? exit_digest[HALF-1:0]
                                                   : beat_data[HALF-1:0];
  assign node_write_data[0][DIGEST_WIDTH-1:HALF] = exit_write_high ? exit_digest[DIGEST_WIDTH-1:HALF]
                                                   : beat_data[DIGEST_WIDTH-1:HALF];
  assign node_write_data[1]                      = exit_digest;

  // Write selects against the exit
  // Unknown values before the first reset do not count as a mismatch.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (((|exit_write_queue) == (exit_valid && !exit_tag[TAG_LAST])) !== 1'b0);
      assert ((&exit_write_queue) !== 1'b1);
      assert ((exit_write_high == exit_write_queue[0]) !== 1'b0);
    end
  end

  // --------------------------------------------------------------------------
  // Index queues
  // --------------------------------------------------------------------------

  logic [1:0] push_queue_write;

  // A parent push goes before a refill read of the same queue
  assign refill_grant = refill_request && !index_write_enable[refill_queue];

  for (genvar q = 0; q < 2; q++) begin : g_index
    assign push_queue_write[q]   = push_valid && (push_queue == 1'(q));
    assign index_write_enable[q] = push_queue_write[q] || ((q == 0) && index_write);
    assign index_enable[q]       = index_write_enable[q] || (refill_grant && (refill_queue == 1'(q)));
    assign index_address[q]      = push_queue_write[q] ? push_entry
                                   : (((q == 0) && index_write) ? index_entry : refill_entry);
  end

  assign index_write_data[0] = index_write ? index_value : push_index;
  assign index_write_data[1] = push_index;

  // --------------------------------------------------------------------------
  // Sibling FIFO
  // --------------------------------------------------------------------------

  logic [QUEUE_ADDR-1:0] sibling_write_pointer;
  logic [QUEUE_ADDR-1:0] sibling_read_pointer;
  logic [QUEUE_ADDR:0]   sibling_count;

  // The read for a hash wins, and the ingress write waits in the skid buffer
  assign sibling_read_grant   = sibling_read_request && (sibling_count != '0);
  assign sibling_write_grant  = sibling_write_request && !sibling_count[QUEUE_ADDR] && !sibling_read_grant;
  assign sibling_enable       = sibling_read_grant || sibling_write_grant;
  assign sibling_write_enable = sibling_write_grant;
  assign sibling_address      = sibling_write_grant ? sibling_write_pointer : sibling_read_pointer;

  // Leftover siblings of a failed batch are dropped when the batch ends
  always_ff @(posedge clk) begin
    if (!rst_n || batch_end) begin
      sibling_write_pointer <= '0;
      sibling_read_pointer  <= '0;
      sibling_count         <= '0;
    end else begin
      sibling_write_pointer <= sibling_write_pointer + QUEUE_ADDR'(sibling_write_grant);
      sibling_read_pointer  <= sibling_read_pointer + QUEUE_ADDR'(sibling_read_grant);
      sibling_count         <= sibling_count + (QUEUE_ADDR + 1)'(sibling_write_grant)
                               - (QUEUE_ADDR + 1)'(sibling_read_grant);
    end
  end

  // --------------------------------------------------------------------------
  // Root table
  // --------------------------------------------------------------------------

  // Loads come only in a configuration packet, before the batch's top job
  assign root_enable       = root_write || (inject_fire && inject_last);
  assign root_write_enable = root_write;
  assign root_address      = root_write ? root_write_address : root_slot;

endmodule
