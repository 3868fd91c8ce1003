// ----------------------------------------------------------------------------
// mpv_passthru.sv  Pass-through bus pipeline stages
// ----------------------------------------------------------------------------

module mpv_passthru (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [mpv_pkg::BUS_WIDTH-1:0] pt_in,
  output logic [mpv_pkg::BUS_WIDTH-1:0] pt_out
);

  logic [mpv_pkg::BUS_WIDTH-1:0] bus_stage1;
  logic [mpv_pkg::BUS_WIDTH-1:0] bus_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_stage1 <= '0;
      bus_stage2 <= '0;
    end else begin
      bus_stage1 <= pt_in;
      bus_stage2 <= bus_stage1;
    end
  end

  assign pt_out = bus_stage2;

endmodule
