// One output phase of the precompensator.
// D holds the tile's own phase and the T-1 before it, and tap_q the live tap
// set, each behind its own clock gate. Every output component is one lane
// that sums its complex products in carry-save form over M1 and M2 and
// rounds in M3, so y_data shows the D and tap_q of three cycles earlier.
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
  logic [TAPS*PHASE_BITS-1:0] d_q;
  logic [TAP_SET_BITS-1:0]    tap_q;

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

  always_ff @(posedge sample_clk) begin
    d_q <= x_data;
  end

  always_ff @(posedge tap_clk) begin
    tap_q <= tap_data;
  end

  // negated samples, shared by every product of a sample
  logic [8:0] negated [TAPS][SUBCARRIERS][PARTS];

  for (genvar t = 0; t < TAPS; t++) begin : slice
    for (genvar u = 0; u < SUBCARRIERS; u++) begin : subcarrier
      for (genvar p = 0; p < PARTS; p++) begin : part
        logic [7:0] sample;
        assign sample = d_q[PHASE_BITS*t + SAMPLE_BITS*u + PART_BITS*p +: PART_BITS];
        assign negated[t][u][p] = 9'd0 - {sample[7], sample};
      end
    end
  end

  // lanes
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : output_subcarrier
    localparam int SOURCES = 1 + ((s > 0) ? 1 : 0) + ((s < SUBCARRIERS - 1) ? 1 : 0);
    localparam int PRODUCTS = 2 * TAPS * SOURCES;

    for (genvar p = 0; p < PARTS; p++) begin : part
      logic [8*PRODUCTS-1:0] multiplicand;
      logic [9*PRODUCTS-1:0] negated_multiplicand;
      logic [8*PRODUCTS-1:0] multiplier;

      // Product n = 2 * (TAPS * i + t) + term. Term 0 takes the I sample and
      // term 1 the Q sample, each with the tap part that its output needs.
      for (genvar i = 0; i < SOURCES; i++) begin : term_source
        for (genvar t = 0; t < TAPS; t++) begin : tap
          for (genvar term = 0; term < PARTS; term++) begin : term_part
            localparam int N = 2 * (TAPS * i + t) + term;
            localparam int U = source(s, i);
            localparam int TAP_PART = p ^ term;
            localparam int TAP_AT = TAP_BITS * (TAPS * path(s, i) + t) + PART_BITS * TAP_PART;
            assign multiplicand[8*N +: 8] = d_q[PHASE_BITS*t + SAMPLE_BITS*U + PART_BITS*term +: PART_BITS];
            assign negated_multiplicand[9*N +: 9] = negated[t][U][term];
            assign multiplier[8*N +: 8] = tap_q[TAP_AT +: PART_BITS];
          end
        end
      end

      xtc_tile_lane #(
        .PRODUCTS (PRODUCTS),
        .SUBTRACT (PRODUCTS'(subtract_mask(p, PRODUCTS)))
      ) u_lane (
        .clk          (clk),
        .multiplicand (multiplicand),
        .negated      (negated_multiplicand),
        .multiplier   (multiplier),
        .y            (y_data[SAMPLE_BITS*s + PART_BITS*p +: PART_BITS])
      );
    end
  end

endmodule
