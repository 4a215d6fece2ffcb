// Learning-loop sequencer: the fit, the load of the saved set and the loop.
// A fit runs its seed, its passes and its result cycle back to back, with one
// gap cycle after the seed or a pass when a saved-set access is waiting for
// the tap bank. The cycle after the result swaps in automatic mode and, with
// the loop on, moves the loop to the next pair. The load reads the saved
// words from the tap bank one per cycle.
module xtc_sequencer
  import xtc_pkg::*;
(
  input  logic        clk,
  input  logic        compute_reset,

  // control
  input  logic        ctrl_loop,
  input  logic        ctrl_auto,
  input  logic [3:0]  ctrl_passes,
  input  logic        command_fit,
  input  logic        command_load,
  input  logic        capture_busy,
  input  logic        capture_complete,
  input  logic        saved_waiting,

  // loop
  output logic        loop_capture,
  output logic        auto_swap,
  output logic        loop_advance,

  // fit
  output logic        fit_busy,
  output logic        seed_load,
  output logic        seed_write,
  output logic [3:0]  seed_index,
  output logic        seed_fetch,
  output logic [3:0]  seed_fetch_index,
  output logic        pass_active,
  input  logic        pass_last,
  output logic        fit_result,
  output logic [15:0] pass_cycles,

  // load
  output logic        load_busy,
  output logic        load_read,
  output logic [3:0]  load_read_index,

  // tap bank
  output logic        tap_bank_free
);

  localparam int WORDS = 5 * TAPS;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    PASS,
    GAP,
    RESULT
  } fit_state_t;

  fit_state_t state;
  logic [4:0] seed_count;
  logic [3:0] passes_left;
  logic       gap_to_result;
  logic       result_next;
  logic       fit_start;
  logic       seed_last;

  assign fit_start = command_fit | (capture_complete & ctrl_loop);
  assign seed_last = state == SEED && seed_count == 5'(PAIR_TAPS);

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (fit_start) begin
            state <= SEED;
          end
        end
        SEED: begin
          if (seed_last) begin
            state         <= saved_waiting ? GAP : PASS;
            gap_to_result <= 1'b0;
          end
        end
        PASS: begin
          if (pass_last) begin
            gap_to_result <= passes_left == 4'd0;
            if (saved_waiting) begin
              state <= GAP;
            end else if (passes_left == 4'd0) begin
              state <= RESULT;
            end
          end
        end
        GAP: begin
          state <= gap_to_result ? RESULT : PASS;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state != SEED) begin
      seed_count <= '0;
    end else begin
      seed_count <= seed_count + 5'd1;
    end
    if (seed_load) begin
      passes_left <= ctrl_passes;
    end else if (pass_last && passes_left != 4'd0) begin
      passes_left <= passes_left - 4'd1;
    end
  end

  assign fit_busy         = state != IDLE;
  assign seed_load        = state == SEED && seed_count == 5'd0;
  assign seed_write       = state == SEED && seed_count != 5'd0;
  assign seed_index       = 4'(seed_count - 5'd1);
  assign seed_fetch       = state == SEED && seed_count < 5'(PAIR_TAPS);
  assign seed_fetch_index = seed_count[3:0];
  assign pass_active      = state == PASS;
  assign fit_result       = state == RESULT;

  // measured length of each pass
  logic [15:0] pass_count;

  always_ff @(posedge clk) begin
    if (!pass_active || pass_last) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      pass_cycles <= '0;
    end else if (pass_last) begin
      pass_cycles <= pass_count + 16'd1;
    end
  end

  // the cycle after the result
  always_ff @(posedge clk) begin
    if (compute_reset) begin
      result_next <= 1'b0;
    end else begin
      result_next <= fit_result;
    end
  end

  assign auto_swap    = result_next & ctrl_auto;
  assign loop_advance = result_next & ctrl_loop;
  assign loop_capture = ctrl_loop & ~capture_busy & ~fit_busy & ~load_busy & ~result_next;

  // load of the saved set
  logic [3:0] load_count;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      load_busy <= 1'b0;
    end else if (command_load) begin
      load_busy <= 1'b1;
    end else if (load_count == 4'(WORDS)) begin
      load_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!load_busy) begin
      load_count <= '0;
    end else begin
      load_count <= load_count + 4'd1;
    end
  end

  assign load_read       = load_busy && load_count < 4'(WORDS);
  assign load_read_index = load_count;

  assign tap_bank_free = ~load_busy & (~fit_busy | state == GAP);

endmodule
