// ----------------------------------------------------------------------------
// icg_model.v  Kit cell functions for formal runs
// ----------------------------------------------------------------------------

// The kit model of ICGx1_ASAP7_75t_R holds a UDP latch and timing checks that
// Yosys cannot read. This is its function alone: the latch is open while CLK
// is low and the gated clock is CLK and the latched enable.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule
