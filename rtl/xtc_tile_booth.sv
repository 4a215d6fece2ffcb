// One 8 x 8 product as four radix-4 Booth rows
module xtc_tile_booth #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [7:0]  multiplicand,
  input  logic [8:0]  negated,
  input  logic [7:0]  multiplier,
  output logic [39:0] rows
);

  logic [8:0] window_bits;
  logic [9:0] single;
  logic [9:0] double;
  logic [9:0] negated_single;
  logic [9:0] negated_double;

  assign window_bits = {multiplier, 1'b0};

  // candidate rows
  assign single = {{2{multiplicand[7]}}, multiplicand};
  assign double = {multiplicand[7], multiplicand, 1'b0};
  assign negated_single = {negated[8], negated};
  assign negated_double = {negated, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : digit
    logic [2:0] window;
    logic       plus_one;
    logic       plus_two;
    logic       minus_one;
    logic       minus_two;
    logic       add_one;
    logic       add_two;
    logic       take_one;
    logic       take_two;
    logic [9:0] partial;

    assign window = window_bits[2*k +: 3];

    // digit decode
    assign plus_one = (window == 3'b001) | (window == 3'b010);
    assign plus_two = (window == 3'b011);
    assign minus_two = (window == 3'b100);
    assign minus_one = (window == 3'b101) | (window == 3'b110);

    // A subtracted product takes the negated digit.
    if (SUBTRACT) begin : negative
      assign add_one = minus_one;
      assign add_two = minus_two;
      assign take_one = plus_one;
      assign take_two = plus_two;
    end else begin : positive
      assign add_one = plus_one;
      assign add_two = plus_two;
      assign take_one = minus_one;
      assign take_two = minus_two;
    end

    // row select
    assign partial = ({10{add_one}} & single)
                   | ({10{add_two}} & double)
                   | ({10{take_one}} & negated_single)
                   | ({10{take_two}} & negated_double);

      // The sign bit is stored inverted, so the row reads as unsigned and 512
    // too large. The lane takes that back in its offset, and no sign is extended.
    assign rows[10*k +: 10] = {~partial[9], partial[8:0]};
  end

endmodule
