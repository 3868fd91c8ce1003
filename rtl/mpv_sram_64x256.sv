// ----------------------------------------------------------------------------
// mpv_sram_64x256.sv  64-entry 256-bit SRAM wrapper
// ----------------------------------------------------------------------------

module mpv_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // The macro's clock runs only in cycles that access it: its clock pin
  // draws power on every edge whatever ce_in says
  mpv_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
