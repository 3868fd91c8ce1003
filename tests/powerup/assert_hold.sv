// ----------------------------------------------------------------------------
// assert_hold.sv  RTL assertions held off until the first clear
// ----------------------------------------------------------------------------

module assert_hold (
  input logic clk_core
);

  // The RTL assertions let unknown values pass before the first reset, and a
  // two-state start puts random values there instead. They are held off until
  // just after edge E + 1 of the power-up reset, from which the synchronized
  // reset is low.
  initial begin
    $assertoff;
    repeat (2) @(posedge clk_core);
    #0.1;
    $asserton;
  end

endmodule

bind mpv_tb assert_hold u_assert_hold (.clk_core(clk_core));
