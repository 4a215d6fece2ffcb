// Valid pipeline and output register. The valid bit follows the vector through the
// tiles' three stages, and R_out loads the tiles' results only for valid vectors, so
// out_data holds the last result through gaps and resets.
module xtc_output_stage
  import xtc_pkg::*;
(
  input  logic                         clk,
  input  logic                         compute_reset,
  input  logic                         scan_en,
  input  logic                         sample_valid,
  input  logic [PHASES*PHASE_BITS-1:0] tile_results,
  output logic                         out_valid,
  output logic [VECTOR_BITS-1:0]       out_data
);

  // valid of the vector in D, M1, M2 and M3
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      valid_pipe <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], sample_valid};
      out_valid <= valid_pipe[3];
    end
  end

  // collector: phase p of subcarrier s comes from tile p
  logic [VECTOR_BITS-1:0] collected;

  for (genvar tile = 0; tile < PHASES; tile++) begin : gen_collect
    for (genvar subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin : gen_word
      assign collected[SAMPLE_BITS*(PHASES*subcarrier + tile) +: SAMPLE_BITS] =
        tile_results[PHASE_BITS*tile + SAMPLE_BITS*subcarrier +: SAMPLE_BITS];
    end
  end

  // R_out, held through a reset
  logic output_clk;
  logic output_load;

  assign output_load = valid_pipe[3] & ~compute_reset;

  xtc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= collected;
  end

endmodule
