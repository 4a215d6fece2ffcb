// One output phase of the precompensator.
// D holds the tile's own phase and the T-1 before it, and tap_q the live tap
// set, already recoded into one-hot radix-4 Booth digits, each behind its own
// clock gate. Every output component is one lane that sums its complex
// products in carry-save form over M1 and M2 and rounds in M3, so y_data
// shows the D and tap_q of three cycles earlier.
module xtc_tile
  import xtc_pkg::*;
(
  input  logic                        clk,

  // samples from the feeders, own phase first
  input  logic                        x_en,
  input  logic [TAPS*PHASE_BITS-1:0]  x_data,

  // live taps
  input  logic                        tap_load,
  input  logic [TAP_SET_BITS-1:0]     tap_data,

  // one output phase, four subcarriers
  output logic [PHASE_BITS-1:0]       y_data,

  // test
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PARTS = 2;
  localparam int PART_BITS = SAMPLE_BITS / PARTS;
  localparam int TAP_PARTS = TAP_SET_BITS / PART_BITS;
  localparam int DIGIT_BITS = 16;
  localparam int STORED_BITS = DIGIT_BITS - 1;

  // source subcarrier of term i of output s: own, then lower, then upper
  function automatic int source(int s, int i);
    return (i == 0) ? s : (i == 1 && s > 0) ? s - 1 : s + 1;
  endfunction

  // tap path of term i of output s
  function automatic int path(int s, int i);
    return (i == 0) ? s : (i == 1 && s > 0) ? 2 * s + 2 : 2 * s + 5;
  endfunction

  // odd products of the I part are the Q x Q terms
  function automatic logic [6*TAPS-1:0] subtract_mask(int part, int products);
    logic [6*TAPS-1:0] mask;
    mask = '0;
    for (int n = 0; n < products; n++) begin
      mask[n] = (part == 0) && (n % 2 == 1);
    end
    return mask;
  endfunction

  // Scan is stitched after placement, so the chains have no RTL.
  assign scan_out = '0;

  // D and tap_q
  logic sample_clk;
  logic tap_clk;
  logic [TAPS*PHASE_BITS-1:0]     d_q;
  logic [DIGIT_BITS*TAP_PARTS-1:0]  tap_digits;
  logic [STORED_BITS*TAP_PARTS-1:0] tap_stored;
  logic [STORED_BITS*TAP_PARTS-1:0] tap_q;
  logic [DIGIT_BITS*TAP_PARTS-1:0]  tap_q_digits;

  xtc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (x_en),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  xtc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // The taps are Booth-recoded on their way into tap_q (two gate levels),
  // so the M1 stage starts from registered digit selects.
  // The lowest digit never reads plus two, because its window ends in the
  // implied zero, so that bit is left out of tap_q rather than kept as a
  // constant flop.
  for (genvar m = 0; m < TAP_PARTS; m++) begin : tap_part
    xtc_tile_recode u_recode (
      .part   (tap_data[PART_BITS*m +: PART_BITS]),
      .digits (tap_digits[DIGIT_BITS*m +: DIGIT_BITS])
    );

    assign tap_stored[STORED_BITS*m +: STORED_BITS] = {tap_digits[DIGIT_BITS*m + 2 +: DIGIT_BITS - 2],
                                                       tap_digits[DIGIT_BITS*m]};
    assign tap_q_digits[DIGIT_BITS*m +: DIGIT_BITS] = {tap_q[STORED_BITS*m + 1 +: STORED_BITS - 1],
                                                       1'b0,
                                                       tap_q[STORED_BITS*m]};
  end

  always_ff @(posedge sample_clk) begin
    d_q <= x_data;
  end

  always_ff @(posedge tap_clk) begin
    tap_q <= tap_stored;
  end

  // lanes
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : output_subcarrier
    localparam int SOURCES = 1 + ((s > 0) ? 1 : 0) + ((s < SUBCARRIERS - 1) ? 1 : 0);
    localparam int PRODUCTS = 2 * TAPS * SOURCES;

    for (genvar p = 0; p < PARTS; p++) begin : part
      logic [8*PRODUCTS-1:0]          multiplicand;
      logic [DIGIT_BITS*PRODUCTS-1:0] digits;

      // Product n = 2 * (TAPS * i + t) + term. Term 0 takes the I sample and
      // term 1 the Q sample, each with the tap part that its output needs.
      for (genvar i = 0; i < SOURCES; i++) begin : term_source
        for (genvar t = 0; t < TAPS; t++) begin : tap
          for (genvar term = 0; term < PARTS; term++) begin : term_part
            localparam int N = 2 * (TAPS * i + t) + term;
            localparam int U = source(s, i);
            localparam int TAP_PART = p ^ term;
            localparam int TAP_AT = PARTS * (TAPS * path(s, i) + t) + TAP_PART;
            assign multiplicand[8*N +: 8] = d_q[PHASE_BITS*t + SAMPLE_BITS*U + PART_BITS*term +: PART_BITS];
            assign digits[DIGIT_BITS*N +: DIGIT_BITS] = tap_q_digits[DIGIT_BITS*TAP_AT +: DIGIT_BITS];
          end
        end
      end

      xtc_tile_lane #(
        .PRODUCTS (PRODUCTS),
        .SUBTRACT (PRODUCTS'(subtract_mask(p, PRODUCTS)))
      ) u_lane (
        .clk          (clk),
        .multiplicand (multiplicand),
        .digits       (digits),
        .y            (y_data[SAMPLE_BITS*s + PART_BITS*p +: PART_BITS])
      );
    end
  end

endmodule
