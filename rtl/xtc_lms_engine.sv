// LMS engine: the tap bank, the mirror of the taps in use and the per-sample update.
// A pass is 8 prefetch cycles and then 8T cycles per sample, with the 4T
// accumulator reads in steps 0 to 4T-1 and the 4T writes, each updating its
// mirror entry, in steps 4T to 8T-1. Two complex multipliers form the error
// of a sample from the mirror as soon as the previous sample has written the
// taps they need, and each tap's update then runs through a five-stage
// pipeline that ends in the tap bank's write-data register. The tap bank also
// serves the seed, the load of the saved set and the register port's
// saved-set accesses.
module xtc_lms_engine
  import xtc_pkg::*;
(
  input  logic                          clk,
  input  logic                          compute_reset,
  input  logic                          scan_en,
  input  logic                          test_mode,

  // fit
  input  logic [TAP_SET_BITS-1:0]       live_taps,
  input  logic [1:0]                    pair,
  input  logic [3:0]                    ctrl_k,
  input  logic                          seed_load,
  input  logic                          seed_write,
  input  logic [3:0]                    seed_index,
  input  logic                          seed_fetch,
  input  logic [3:0]                    seed_fetch_index,
  input  logic                          pass_active,
  output logic                          pass_last,
  output logic [PAIR_TAPS*TAP_BITS-1:0] mirror,

  // capture words
  output logic                          capture_read,
  output logic [1:0]                    capture_read_sram,
  output logic [7:0]                    capture_read_address,
  input  logic [63:0]                   capture_output_word,
  input  logic [63:0]                   capture_feedback_word,

  // saved set
  input  logic                          load_read,
  input  logic [3:0]                    load_index,
  input  logic                          saved_waiting,
  input  logic                          saved_access,
  input  logic                          saved_write,
  input  logic [3:0]                    saved_index,
  input  logic [31:0]                   saved_data,
  output logic [31:0]                   saved_read_data
);

  // The schedule holds for TAPS of 3 only: at 2 the error comes too late for
  // the first update, and at 4 the first feedback word comes too late for the
  // window. The capture word is fetched in the error step, after its last use.
  localparam int STEPS = 8 * TAPS;
  localparam int READS = PAIR_TAPS;
  localparam int ERROR_START = 6 * TAPS + 1;
  localparam int ERROR_SLOTS = 2 * TAPS;
  localparam int UPDATE_START = PAIR_TAPS - 5;
  localparam int DELAY = PAIR_TAPS - 2;
  localparam int ERROR_STEP = 5;
  localparam int FETCH_STEP = 5;
  localparam logic [11:0] LAST_SAMPLE = 12'd2047;

  // a 16-bit sample or tap, Q over I
  typedef struct packed {
    logic signed [7:0] q;
    logic signed [7:0] i;
  } complex_t;

  // pass schedule: sample -1 holds the last 8 steps of prefetch
  logic [5:0]  step;
  logic [11:0] sample;
  logic        in_samples;
  logic        pass_first;

  assign in_samples = ~sample[11];
  assign pass_first = pass_active && !in_samples && step == 6'(STEPS - 8);
  assign pass_last  = pass_active && sample == LAST_SAMPLE && step == 6'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!pass_active || pass_last) begin
      step   <= 6'(STEPS - 8);
      sample <= 12'hFFF;
    end else if (step == 6'(STEPS - 1)) begin
      step   <= '0;
      sample <= sample + 12'd1;
    end else begin
      step <= step + 6'd1;
    end
  end

  // capture words, one read for every two samples; the in-pass reads and the
  // word index are registered a cycle ahead, as they stand in the enable and
  // address paths of the capture SRAMs
  logic [9:0]  fetch_pair;
  logic        fetch;
  logic        capture_read_q;
  logic [63:0] output_word;
  logic [63:0] feedback_word;

  assign capture_read         = pass_first | fetch;
  assign capture_read_sram    = fetch_pair[1:0];
  assign capture_read_address = fetch_pair[9:2];

  always_ff @(posedge clk) begin
    fetch_pair     <= sample[10:1] + 10'd1;
    fetch          <= pass_active && !compute_reset && in_samples && sample[0] && sample != LAST_SAMPLE
                   && step == 6'(FETCH_STEP - 1);
    capture_read_q <= capture_read;
    if (capture_read_q) begin
      output_word   <= capture_output_word;
      feedback_word <= capture_feedback_word;
    end
  end

  // feedback windows: y[n - t] for the error and for the update
  complex_t    error_window_a [TAPS];
  complex_t    error_window_b [TAPS];
  complex_t    update_window_a [TAPS];
  complex_t    update_window_b [TAPS];
  logic        next_half;

  assign next_half = ~sample[0];

  always_ff @(posedge clk) begin
    if (pass_first) begin
      for (int t = 0; t < TAPS; t++) begin
        error_window_a[t] <= '0;
        error_window_b[t] <= '0;
      end
    end else if (pass_active && step == 6'(6 * TAPS)) begin
      error_window_a[0] <= next_half ? feedback_word[47:32] : feedback_word[15:0];
      error_window_b[0] <= next_half ? feedback_word[63:48] : feedback_word[31:16];
      for (int t = 1; t < TAPS; t++) begin
        error_window_a[t] <= error_window_a[t-1];
        error_window_b[t] <= error_window_b[t-1];
      end
    end
    if (pass_active && in_samples && step == 6'd0) begin
      update_window_a <= error_window_a;
      update_window_b <= error_window_b;
    end
  end

  // mirror of the taps in use
  complex_t    mirror_tap [PAIR_TAPS];

  // error operands: z_a from paths 0 and 3, z_b from paths 1 and 2
  logic        error_slot_valid;
  logic [5:0]  error_slot;
  complex_t    tap_a;
  complex_t    tap_b;
  complex_t    sample_a;
  complex_t    sample_b;
  logic        operand_valid;
  logic        operand_first;
  complex_t    operand_tap_a;
  complex_t    operand_tap_b;
  complex_t    operand_sample_a;
  complex_t    operand_sample_b;

  assign error_slot_valid = pass_active && (step >= 6'(ERROR_START) || (step == 6'd0 && in_samples));
  assign error_slot = (step == 6'd0) ? 6'(ERROR_SLOTS - 1) : step - 6'(ERROR_START);

  always_comb begin
    tap_a    = mirror_tap[0];
    tap_b    = mirror_tap[TAPS];
    sample_a = error_window_a[0];
    sample_b = error_window_b[0];
    for (int j = 0; j < ERROR_SLOTS; j++) begin
      if (error_slot == 6'(j)) begin
        if (j < TAPS) begin
          tap_a    = mirror_tap[j];
          sample_a = error_window_a[j % TAPS];
          tap_b    = mirror_tap[TAPS + j];
          sample_b = error_window_b[j % TAPS];
        end else begin
          tap_a    = mirror_tap[2 * TAPS + j];
          sample_a = error_window_b[j % TAPS];
          tap_b    = mirror_tap[TAPS + j];
          sample_b = error_window_a[j % TAPS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    operand_valid <= error_slot_valid;
    operand_first <= error_slot == 6'd0;
    if (error_slot_valid) begin
      operand_tap_a    <= tap_a;
      operand_tap_b    <= tap_b;
      operand_sample_a <= sample_a;
      operand_sample_b <= sample_b;
    end
  end

  // Each product is formed in two halves, against the lower four bits of the
  // sample (unsigned) and the upper four (signed), which the next stage adds.
  function automatic logic signed [16:0] low_product(logic signed [11:0] factor, logic [3:0] nibble);
    return 17'(factor * $signed({1'b0, nibble}));
  endfunction

  function automatic logic signed [16:0] high_product(logic signed [11:0] factor, logic [3:0] nibble);
    return 17'(factor * $signed(nibble));
  endfunction

  // error products W y, the four real products of each output apart
  logic               half_valid;
  logic               half_first;
  logic signed [12:0] low_a [4];
  logic signed [12:0] low_b [4];
  logic signed [11:0] high_a [4];
  logic signed [11:0] high_b [4];

  always_ff @(posedge clk) begin
    half_valid <= operand_valid;
    half_first <= operand_first;
    low_a[0]   <= 13'(low_product(12'(operand_tap_a.i), operand_sample_a.i[3:0]));
    low_a[1]   <= 13'(low_product(12'(operand_tap_a.q), operand_sample_a.q[3:0]));
    low_a[2]   <= 13'(low_product(12'(operand_tap_a.i), operand_sample_a.q[3:0]));
    low_a[3]   <= 13'(low_product(12'(operand_tap_a.q), operand_sample_a.i[3:0]));
    low_b[0]   <= 13'(low_product(12'(operand_tap_b.i), operand_sample_b.i[3:0]));
    low_b[1]   <= 13'(low_product(12'(operand_tap_b.q), operand_sample_b.q[3:0]));
    low_b[2]   <= 13'(low_product(12'(operand_tap_b.i), operand_sample_b.q[3:0]));
    low_b[3]   <= 13'(low_product(12'(operand_tap_b.q), operand_sample_b.i[3:0]));
    high_a[0]  <= 12'(high_product(12'(operand_tap_a.i), operand_sample_a.i[7:4]));
    high_a[1]  <= 12'(high_product(12'(operand_tap_a.q), operand_sample_a.q[7:4]));
    high_a[2]  <= 12'(high_product(12'(operand_tap_a.i), operand_sample_a.q[7:4]));
    high_a[3]  <= 12'(high_product(12'(operand_tap_a.q), operand_sample_a.i[7:4]));
    high_b[0]  <= 12'(high_product(12'(operand_tap_b.i), operand_sample_b.i[7:4]));
    high_b[1]  <= 12'(high_product(12'(operand_tap_b.q), operand_sample_b.q[7:4]));
    high_b[2]  <= 12'(high_product(12'(operand_tap_b.i), operand_sample_b.q[7:4]));
    high_b[3]  <= 12'(high_product(12'(operand_tap_b.q), operand_sample_b.i[7:4]));
  end

  logic               product_valid;
  logic               product_first;
  logic signed [15:0] product_a [4];
  logic signed [15:0] product_b [4];

  always_ff @(posedge clk) begin
    product_valid <= half_valid;
    product_first <= half_first;
    for (int k = 0; k < 4; k++) begin
      product_a[k] <= (16'(high_a[k]) <<< 4) + 16'(low_a[k]);
      product_b[k] <= (16'(high_b[k]) <<< 4) + 16'(low_b[k]);
    end
  end

  // products summed by part of z
  logic               pair_valid;
  logic               pair_first;
  logic signed [16:0] pair_a_i;
  logic signed [16:0] pair_a_q;
  logic signed [16:0] pair_b_i;
  logic signed [16:0] pair_b_q;

  always_ff @(posedge clk) begin
    pair_valid <= product_valid;
    pair_first <= product_first;
    pair_a_i   <= 17'(product_a[0]) - 17'(product_a[1]);
    pair_a_q   <= 17'(product_a[2]) + 17'(product_a[3]);
    pair_b_i   <= 17'(product_b[0]) - 17'(product_b[1]);
    pair_b_q   <= 17'(product_b[2]) + 17'(product_b[3]);
  end

  // filter outputs z
  logic signed [19:0] sum_a_i;
  logic signed [19:0] sum_a_q;
  logic signed [19:0] sum_b_i;
  logic signed [19:0] sum_b_q;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_first) begin
        sum_a_i <= 20'(pair_a_i);
        sum_a_q <= 20'(pair_a_q);
        sum_b_i <= 20'(pair_b_i);
        sum_b_q <= 20'(pair_b_q);
      end else begin
        sum_a_i <= sum_a_i + 20'(pair_a_i);
        sum_a_q <= sum_a_q + 20'(pair_a_q);
        sum_b_i <= sum_b_i + 20'(pair_b_i);
        sum_b_q <= sum_b_q + 20'(pair_b_q);
      end
    end
  end

  // error: x - z rounded at 6 fractional bits to nearest even, saturated to 12 bits
  function automatic logic signed [11:0] error_part(logic signed [7:0] x, logic signed [19:0] z);
    logic signed [14:0] rounded;
    logic signed [15:0] difference;
    logic               round_up;
    round_up   = z[5] & ((z[4:0] != 5'd0) | z[6]);
    rounded    = 15'(signed'(z[19:6])) + 15'(round_up);
    difference = 16'(x) - 16'(rounded);
    if (difference > 16'sd2047) begin
      return 12'sd2047;
    end
    if (difference < -16'sd2048) begin
      return -12'sd2048;
    end
    return difference[11:0];
  endfunction

  complex_t           x_a;
  complex_t           x_b;
  logic signed [11:0] error_a_i;
  logic signed [11:0] error_a_q;
  logic signed [11:0] error_b_i;
  logic signed [11:0] error_b_q;

  assign x_a = sample[0] ? output_word[47:32] : output_word[15:0];
  assign x_b = sample[0] ? output_word[63:48] : output_word[31:16];

  always_ff @(posedge clk) begin
    if (pass_active && in_samples && step == 6'(ERROR_STEP)) begin
      error_a_i <= error_part(x_a.i, sum_a_i);
      error_a_q <= error_part(x_a.q, sum_a_q);
      error_b_i <= error_part(x_b.i, sum_b_i);
      error_b_q <= error_part(x_b.q, sum_b_q);
    end
  end

  // update operands: the error of the path's output, its input sample
  logic [5:0]         update_tap;
  logic signed [11:0] update_error_i;
  logic signed [11:0] update_error_q;
  logic signed [7:0]  update_sample_i;
  logic signed [7:0]  update_sample_q;

  assign update_tap = step - 6'(UPDATE_START);

  always_ff @(posedge clk) begin
    for (int i = 0; i < PAIR_TAPS; i++) begin
      if (update_tap == 6'(i)) begin
        if (i / TAPS == 0 || i / TAPS == 3) begin
          update_error_i <= error_a_i;
          update_error_q <= error_a_q;
        end else begin
          update_error_i <= error_b_i;
          update_error_q <= error_b_q;
        end
        if (i / TAPS == 0 || i / TAPS == 2) begin
          update_sample_i <= update_window_a[i % TAPS].i;
          update_sample_q <= update_window_a[i % TAPS].q;
        end else begin
          update_sample_i <= update_window_b[i % TAPS].i;
          update_sample_q <= update_window_b[i % TAPS].q;
        end
      end
    end
  end

  // real products of P = e conj(g), in halves as for the error
  logic signed [16:0] low_ii;
  logic signed [16:0] low_qq;
  logic signed [16:0] low_qi;
  logic signed [16:0] low_iq;
  logic signed [15:0] high_ii;
  logic signed [15:0] high_qq;
  logic signed [15:0] high_qi;
  logic signed [15:0] high_iq;

  always_ff @(posedge clk) begin
    low_ii  <= low_product(update_error_i, update_sample_i[3:0]);
    low_qq  <= low_product(update_error_q, update_sample_q[3:0]);
    low_qi  <= low_product(update_error_q, update_sample_i[3:0]);
    low_iq  <= low_product(update_error_i, update_sample_q[3:0]);
    high_ii <= 16'(high_product(update_error_i, update_sample_i[7:4]));
    high_qq <= 16'(high_product(update_error_q, update_sample_q[7:4]));
    high_qi <= 16'(high_product(update_error_q, update_sample_i[7:4]));
    high_iq <= 16'(high_product(update_error_i, update_sample_q[7:4]));
  end

  logic signed [19:0] product_ii;
  logic signed [19:0] product_qq;
  logic signed [19:0] product_qi;
  logic signed [19:0] product_iq;

  always_ff @(posedge clk) begin
    product_ii <= (20'(high_ii) <<< 4) + 20'(low_ii);
    product_qq <= (20'(high_qq) <<< 4) + 20'(low_qq);
    product_qi <= (20'(high_qi) <<< 4) + 20'(low_qi);
    product_iq <= (20'(high_iq) <<< 4) + 20'(low_iq);
  end

  logic signed [20:0] update_product_i;
  logic signed [20:0] update_product_q;

  assign update_product_i = 21'(product_ii) + 21'(product_qq);
  assign update_product_q = 21'(product_qi) - 21'(product_iq);

  // D = (P + 2^(k-5)) >> (k-4): P shifted here, the rounding bit kept for
  // the carry of the accumulator's adder
  logic [3:0]         shift;
  logic signed [20:0] shifted_i;
  logic signed [20:0] shifted_q;
  logic               round_i;
  logic               round_q;

  always_ff @(posedge clk) begin
    if (seed_load) begin
      shift <= ctrl_k - 4'd4;
    end
  end

  function automatic logic round_bit(logic signed [20:0] product, logic [3:0] amount);
    return (amount != 4'd0) && product[{1'b0, amount - 4'd1}];
  endfunction

  always_ff @(posedge clk) begin
    shifted_i <= update_product_i >>> shift;
    shifted_q <= update_product_q >>> shift;
    round_i   <= round_bit(update_product_i, shift);
    round_q   <= round_bit(update_product_q, shift);
  end

  // accumulator read data, delayed until its update
  logic [39:0] bank_read_data;
  logic [39:0] accumulator_delay [DELAY];
  logic        delay_clk;

  xtc_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (pass_active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    accumulator_delay[0] <= bank_read_data;
    for (int d = 1; d < DELAY; d++) begin
      accumulator_delay[d] <= accumulator_delay[d-1];
    end
  end

  // A + D saturated to 20 bits
  function automatic logic signed [19:0] accumulate(logic signed [19:0] value, logic signed [20:0] change, logic carry);
    logic signed [21:0] sum;
    sum = 22'(value) + 22'(change) + 22'(carry);
    if (sum > 22'sd524287) begin
      return 20'sd524287;
    end
    if (sum < -22'sd524288) begin
      return -20'sd524288;
    end
    return sum[19:0];
  endfunction

  logic signed [19:0] new_i;
  logic signed [19:0] new_q;
  logic [39:0]        accumulator_old;

  assign accumulator_old = accumulator_delay[DELAY-1];
  assign new_i = accumulate(accumulator_old[19:0], shifted_i, round_i);
  assign new_q = accumulate(accumulator_old[39:20], shifted_q, round_q);

  // tap in use: (A + 2048) >> 12 saturated to 8 bits
  function automatic logic [7:0] rounded_tap(logic [8:0] upper);
    if (upper == 9'h0FF) begin
      return 8'h7F;
    end
    return upper[8:1] + 8'(upper[0]);
  endfunction

  // tap bank port
  logic       pass_read;
  logic       pass_write;
  logic [5:0] write_tap;
  logic       bank_enable;
  logic       bank_write;
  logic [6:0] bank_address;
  logic [63:0] bank_read_word;

  assign pass_read  = pass_active && in_samples && step < 6'(READS);
  assign pass_write = pass_active && in_samples && step >= 6'(READS);
  assign write_tap  = step - 6'(READS);

  always_comb begin
    bank_write   = 1'b0;
    bank_address = 7'(step);
    if (pass_write) begin
      bank_write   = 1'b1;
      bank_address = 7'(write_tap);
    end
    if (seed_write) begin
      bank_write   = 1'b1;
      bank_address = 7'(seed_index);
    end
    if (load_read) begin
      bank_address = {3'b100, load_index};
    end
    if (saved_access) begin
      bank_write   = saved_write;
      bank_address = {3'b100, saved_index};
    end
  end

  // The engine's write data and its turn on the port are registered in the
  // cycle before the write, because the macro's input setup is long. The
  // held data of a saved-set write is selected by its waiting request alone.
  logic        pass_write_next;
  logic        pass_write_soon;
  complex_t    pair_live_tap [PAIR_TAPS];
  complex_t    fetch_tap;
  logic [39:0] write_data;
  logic        write_turn;
  logic [39:0] bank_write_data;

  assign pass_write_soon = pass_active && !compute_reset && in_samples
                         && step >= 6'(READS - 2) && step < 6'(STEPS - 2);

  always_comb begin
    fetch_tap = mirror_tap[0];
    for (int i = 0; i < PAIR_TAPS; i++) begin
      if (seed_fetch_index == 4'(i)) begin
        fetch_tap = mirror_tap[i];
      end
    end
    if (seed_load) begin
      fetch_tap = pair_live_tap[0];
    end
  end

  always_ff @(posedge clk) begin
    pass_write_next <= pass_write_soon;
    write_turn      <= (pass_write_next | seed_fetch) & ~compute_reset;
    if (pass_write_next) begin
      write_data <= {new_q, new_i};
    end else if (seed_fetch) begin
      write_data <= {fetch_tap.q, 12'd0, fetch_tap.i, 12'd0};
    end
  end

  assign bank_write_data = (saved_waiting && !write_turn) ? {8'd0, saved_data} : write_data;

  assign bank_enable = (pass_read | pass_write | seed_write | load_read | saved_access) & ~test_mode;

  xtc_sram_128x64 u_tap_bank (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data ({24'd0, bank_write_data}),
    .read_data  (bank_read_word)
  );

  assign bank_read_data  = bank_read_word[39:0];
  assign saved_read_data = bank_read_word[31:0];

  // mirror entries, one clock gate each: loaded from the live set by the
  // seed and from each new accumulator in its write cycle
  function automatic int pair_path(int m, int p);
    if (m == 0) begin
      return p;
    end
    if (m == 1) begin
      return p + 1;
    end
    if (m == 2) begin
      return 4 + 2 * p;
    end
    return 5 + 2 * p;
  endfunction

  for (genvar i = 0; i < PAIR_TAPS; i++) begin : mirror_entry
    localparam int M = i / TAPS;
    localparam int TAP = i % TAPS;
    complex_t live_tap;
    complex_t entry;
    logic     entry_write;
    logic     entry_clk;

    always_comb begin
      case (pair)
        2'd1: begin
          live_tap = live_taps[TAP_BITS*(TAPS*pair_path(M, 1) + TAP) +: TAP_BITS];
        end
        2'd2: begin
          live_tap = live_taps[TAP_BITS*(TAPS*pair_path(M, 2) + TAP) +: TAP_BITS];
        end
        default: begin
          live_tap = live_taps[TAP_BITS*(TAPS*pair_path(M, 0) + TAP) +: TAP_BITS];
        end
      endcase
    end

    assign pair_live_tap[i] = live_tap;
    assign entry_write = pass_write && write_tap == 6'(i);

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (seed_load | entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (seed_load) begin
        entry <= live_tap;
      end else begin
        entry <= {rounded_tap(write_data[39:31]), rounded_tap(write_data[19:11])};
      end
    end

    assign mirror_tap[i] = entry;
    assign mirror[TAP_BITS*i +: TAP_BITS] = entry;
  end

endmodule
