// ----------------------------------------------------------------------------
// mpv_pkg_small.sv  Reduced verifier sizes for formal runs
// ----------------------------------------------------------------------------

// Read in place of the real package. Only the queue depth, its address width,
// the index width and the leaf limit are reduced. The ingress still selects
// leaf_number[7:3] for the drain group, so the reader must accept that
// out-of-range select. Its upper bits read as x and are cut off again in
// index_entry, which keeps the low QUEUE_ADDR bits.
package mpv_pkg;

  // Ring size
  localparam int ROUND_STAGES = 4;
  localparam int ROUNDS       = 24;
  localparam int PASSES       = ROUNDS / ROUND_STAGES;

  // Data widths
  localparam int DIGEST_WIDTH = 256;
  localparam int RATE_WIDTH   = 1088;
  localparam int STATE_WIDTH  = 1600;
  localparam int INDEX_WIDTH  = 5;
  localparam int RESULT_WIDTH = 64;
  localparam int BUS_WIDTH    = 288;

  // Queue sizes
  localparam int QUEUE_DEPTH  = 16;
  localparam int QUEUE_ADDR   = 4;
  localparam int ROOT_SLOTS   = 64;
  localparam int ROOT_ADDR    = 6;

  // Ring tag
  localparam int TAG_Q0_LOW   = QUEUE_ADDR;
  localparam int TAG_Q0_HIGH  = QUEUE_ADDR + 1;
  localparam int TAG_Q1       = QUEUE_ADDR + 2;
  localparam int TAG_LAST     = QUEUE_ADDR + 3;
  localparam int TAG_WIDTH    = QUEUE_ADDR + 4;

  // Batch limits
  localparam int MAX_DEPTH    = 32;
  localparam int MAX_LEAVES   = 16;

  // Packet types on in_tuser
  localparam logic [1:0] PKT_CONFIG   = 2'd0;
  localparam logic [1:0] PKT_LEAVES   = 2'd1;
  localparam logic [1:0] PKT_SIBLINGS = 2'd2;

  // Result status codes
  localparam logic [3:0] ST_PASS            = 4'd0;
  localparam logic [3:0] ST_ROOT_MISMATCH   = 4'd1;
  localparam logic [3:0] ST_BAD_DEPTH       = 4'd2;
  localparam logic [3:0] ST_BAD_LEAF_COUNT  = 4'd3;
  localparam logic [3:0] ST_BAD_INDEX_ORDER = 4'd4;
  localparam logic [3:0] ST_BAD_INDEX_RANGE = 4'd5;
  localparam logic [3:0] ST_BAD_SIB_COUNT   = 4'd6;
  localparam logic [3:0] ST_BAD_LENGTH      = 4'd7;
  localparam logic [3:0] ST_BAD_TYPE        = 4'd8;

  // Scan chains
  localparam int SCAN_CHAINS  = 16;

endpackage
