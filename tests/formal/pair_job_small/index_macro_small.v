// ----------------------------------------------------------------------------
// index_macro_small.v  Index queue macro sized by the reduced package
// ----------------------------------------------------------------------------

// Stands in for the fakeram7_256x32 model. With the reduced package the
// wrapper's address is zero above QUEUE_ADDR, its write data is zero above
// INDEX_WIDTH, and mpv cuts the read data to INDEX_WIDTH again. Only the
// words and bits that can be reached are kept, so the queue order is stated
// over QUEUE_DEPTH entries.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  localparam ADDR  = mpv_pkg::QUEUE_ADDR;
  localparam WIDTH = mpv_pkg::INDEX_WIDTH;

  output reg  [31:0]  rd_out;
  input  wire [7:0]   addr_in;
  input  wire         we_in;
  input  wire [31:0]  wd_in;
  input  wire         clk;
  input  wire         ce_in;

  reg [WIDTH-1:0] mem [0:(1 << ADDR) - 1];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in[ADDR-1:0]] <= wd_in[WIDTH-1:0];
      end else begin
        rd_out <= {{(32 - WIDTH){1'b0}}, mem[addr_in[ADDR-1:0]]};
      end
    end
  end

endmodule
