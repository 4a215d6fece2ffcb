// Radix-4 Booth digits of one 8-bit tap part, one-hot per digit
module xtc_tile_recode (
  input  logic [7:0]  part,
  output logic [15:0] digits
);

  logic [8:0] window_bits;

  assign window_bits = {part, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : digit
    logic [2:0] window;
    logic       odd;

    assign window = window_bits[2*k +: 3];
    assign odd = window[1] ^ window[0];

    // {minus two, minus one, plus two, plus one}
    assign digits[4*k]     = ~window[2] & odd;
    assign digits[4*k + 1] = ~window[2] & window[1] & window[0];
    assign digits[4*k + 2] = window[2] & odd;
    assign digits[4*k + 3] = window[2] & ~window[1] & ~window[0];
  end

endmodule
