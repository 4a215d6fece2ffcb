// Input registers and phase history. R_in takes every cycle; the valid bit and its
// per-tile copies are cleared in reset. R_prev keeps the last T-1 phases of the last
// valid vector, so that the tiles of the early phases see the previous vector's tail.
module xtc_input_stage
  import xtc_pkg::*;
(
  input  logic                              clk,
  input  logic                              compute_reset,
  input  logic                              in_valid,
  input  logic [VECTOR_BITS-1:0]            in_data,
  output logic                              sample_valid,
  output logic [VECTOR_BITS-1:0]            sample_data,
  output logic [PHASES-1:0]                 tile_enable,
  output logic [PHASES*TAPS*PHASE_BITS-1:0] tile_samples
);

  localparam int HISTORY_PHASES = TAPS - 1;
  localparam int FIRST_HISTORY_PHASE = PHASES - HISTORY_PHASES;

  // R_in
  always_ff @(posedge clk) begin
    sample_data <= in_data;
  end

  // registered valid, one copy for every tile's delay line
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      sample_valid <= 1'b0;
      tile_enable <= '0;
    end else begin
      sample_valid <= in_valid;
      tile_enable <= {PHASES{in_valid}};
    end
  end

  // phase slices of R_in: subcarrier s of phase p is word 8s + p
  logic [PHASE_BITS-1:0] current_phase [PHASES];

  for (genvar phase = 0; phase < PHASES; phase++) begin : gen_current
    for (genvar subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin : gen_word
      assign current_phase[phase][SAMPLE_BITS*subcarrier +: SAMPLE_BITS] =
        sample_data[SAMPLE_BITS*(PHASES*subcarrier + phase) +: SAMPLE_BITS];
    end
  end

  // R_prev
  logic [PHASE_BITS-1:0] previous_phase [PHASES];

  for (genvar phase = 0; phase < FIRST_HISTORY_PHASE; phase++) begin : gen_no_history
    assign previous_phase[phase] = '0;
  end

  for (genvar phase = FIRST_HISTORY_PHASE; phase < PHASES; phase++) begin : gen_history
    logic [PHASE_BITS-1:0] history;

    always_ff @(posedge clk) begin
      if (compute_reset) begin
        history <= '0;
      end else if (sample_valid) begin
        history <= current_phase[phase];
      end
    end

    assign previous_phase[phase] = history;
  end

  // feeder: tile p gets phase p and the T-1 before it, own phase first
  for (genvar tile = 0; tile < PHASES; tile++) begin : gen_feeder
    for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
      localparam int SOURCE = tile - tap;
      localparam int SLICE = TAPS * tile + tap;

      if (SOURCE >= 0) begin : gen_current_vector
        assign tile_samples[PHASE_BITS*SLICE +: PHASE_BITS] = current_phase[SOURCE];
      end else begin : gen_previous_vector
        assign tile_samples[PHASE_BITS*SLICE +: PHASE_BITS] = previous_phase[PHASES + SOURCE];
      end
    end
  end

endmodule
