// ----------------------------------------------------------------------------
// mpv_keccak_round.sv  One Keccak-f[1600] round
// ----------------------------------------------------------------------------

module mpv_keccak_round (
  input  logic [mpv_pkg::STATE_WIDTH-1:0] state_in,
  input  logic [4:0]                      round_index,
  output logic [mpv_pkg::STATE_WIDTH-1:0] state_out
);

  // Rho offset of lane x + 5y
  function automatic int rotation(input int lane);
    case (lane)
      0:       return 0;
      1:       return 1;
      2:       return 62;
      3:       return 28;
      4:       return 27;
      5:       return 36;
      6:       return 44;
      7:       return 6;
      8:       return 55;
      9:       return 20;
      10:      return 3;
      11:      return 10;
      12:      return 43;
      13:      return 25;
      14:      return 39;
      15:      return 41;
      16:      return 45;
      17:      return 15;
      18:      return 21;
      19:      return 8;
      20:      return 18;
      21:      return 2;
      22:      return 61;
      23:      return 56;
      24:      return 14;
      default: return 0;
    endcase
  endfunction

  logic [63:0] lane       [25];
  logic [63:0] parity     [5];
  logic [63:0] column_mix [5];
  logic [63:0] mixed      [25];
  logic [63:0] moved      [25];
  logic [63:0] result     [25];
  logic [6:0]  iota_bits;
  logic [63:0] round_constant;

  // Unpack lanes
  for (genvar i = 0; i < 25; i++) begin : g_unpack
    assign lane[i] = state_in[64*i +: 64];
  end

  // Theta
  for (genvar x = 0; x < 5; x++) begin : g_parity
    assign parity[x] = lane[x] ^ lane[x + 5] ^ lane[x + 10] ^ lane[x + 15] ^ lane[x + 20];
  end

  for (genvar x = 0; x < 5; x++) begin : g_column_mix
    assign column_mix[x] = parity[(x + 4) % 5] ^ {parity[(x + 1) % 5][62:0], parity[(x + 1) % 5][63]};
  end

  for (genvar i = 0; i < 25; i++) begin : g_theta
    assign mixed[i] = lane[i] ^ column_mix[i % 5];
  end

  // Rho and pi
  for (genvar x = 0; x < 5; x++) begin : g_rho_x
    for (genvar y = 0; y < 5; y++) begin : g_rho_y
      localparam int SOURCE = x + 5 * y;
      localparam int TARGET = y + 5 * ((2 * x + 3 * y) % 5);
      localparam int AMOUNT = rotation(SOURCE);
      assign moved[TARGET] = (mixed[SOURCE] << AMOUNT) | (mixed[SOURCE] >> ((64 - AMOUNT) % 64));
    end
  end

  // Chi
  for (genvar x = 0; x < 5; x++) begin : g_chi_x
    for (genvar y = 0; y < 5; y++) begin : g_chi_y
      assign result[x + 5 * y] = moved[x + 5 * y] ^ (~moved[(x + 1) % 5 + 5 * y] & moved[(x + 2) % 5 + 5 * y]);
    end
  end

  // Iota
  // Round constants are non-zero only in bits 0, 1, 3, 7, 15, 31 and 63, so
  // the table holds those seven bits and the other 57 stay zero.
  always_comb begin
    case (round_index)
      5'd0:    iota_bits = 7'b0000001;
      5'd1:    iota_bits = 7'b0011010;
      5'd2:    iota_bits = 7'b1011110;
      5'd3:    iota_bits = 7'b1110000;
      5'd4:    iota_bits = 7'b0011111;
      5'd5:    iota_bits = 7'b0100001;
      5'd6:    iota_bits = 7'b1111001;
      5'd7:    iota_bits = 7'b1010101;
      5'd8:    iota_bits = 7'b0001110;
      5'd9:    iota_bits = 7'b0001100;
      5'd10:   iota_bits = 7'b0110101;
      5'd11:   iota_bits = 7'b0100110;
      5'd12:   iota_bits = 7'b0111111;
      5'd13:   iota_bits = 7'b1001111;
      5'd14:   iota_bits = 7'b1011101;
      5'd15:   iota_bits = 7'b1010011;
      5'd16:   iota_bits = 7'b1010010;
      5'd17:   iota_bits = 7'b1001000;
      5'd18:   iota_bits = 7'b0010110;
      5'd19:   iota_bits = 7'b1100110;
      5'd20:   iota_bits = 7'b1111001;
      5'd21:   iota_bits = 7'b1011000;
      5'd22:   iota_bits = 7'b0100001;
      5'd23:   iota_bits = 7'b1110100;
      default: iota_bits = 7'b0000000;
    endcase
  end

  assign round_constant = {iota_bits[6], 31'b0, iota_bits[5], 15'b0, iota_bits[4], 7'b0, iota_bits[3], 3'b0, iota_bits[2], 1'b0, iota_bits[1], iota_bits[0]};

  // Pack lanes
  assign state_out[63:0] = result[0] ^ round_constant;

  for (genvar i = 1; i < 25; i++) begin : g_pack
    assign state_out[64*i +: 64] = result[i];
  end

endmodule
