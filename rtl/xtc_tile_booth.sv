// One 8 x 8 product as four radix-4 Booth rows from registered digits
module xtc_tile_booth #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [7:0]  multiplicand,
  input  logic [15:0] digits,
  output logic [39:0] rows,
  output logic [3:0]  corrections
);

  logic [9:0] single;
  logic [9:0] double;

  // candidate rows
  assign single = {{2{multiplicand[7]}}, multiplicand};
  assign double = {multiplicand[7], multiplicand, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : digit
    logic       add_one;
    logic       add_two;
    logic       take_one;
    logic       take_two;
    logic [9:0] partial;

    // A subtracted product takes the negated digit.
    if (SUBTRACT) begin : negative
      assign add_one = digits[4*k + 2];
      assign add_two = digits[4*k + 3];
      assign take_one = digits[4*k];
      assign take_two = digits[4*k + 1];
    end else begin : positive
      assign add_one = digits[4*k];
      assign add_two = digits[4*k + 1];
      assign take_one = digits[4*k + 2];
      assign take_two = digits[4*k + 3];
    end

    // Negative digits select the complement, and the missing one is added
    // back as a correction bit in the row's lowest column.
    assign partial = ({10{add_one}} & single)
                   | ({10{add_two}} & double)
                   | ({10{take_one}} & ~single)
                   | ({10{take_two}} & ~double);
    assign corrections[k] = take_one | take_two;

    // The sign bit is stored inverted, so the row reads as unsigned and 512
    // too large. The lane takes that back in its offset, and no sign is extended.
    assign rows[10*k +: 10] = {~partial[9], partial[8:0]};
  end

endmodule
