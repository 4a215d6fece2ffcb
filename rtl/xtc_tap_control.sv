// Live and pending tap sets, the swap and tap_load.
// A swap copies the pending set into the live set at the end of its cycle and
// raises tap_load in the next one, as does every cycle of the compute reset.
// The pending set is written per register word by the register port, the
// load of the saved set and the result of a fit, in that order of priority.
// Each word's write enables are flops or come straight from flops, and the
// saved word, which arrives late from the tap bank, takes the last select.
module xtc_tap_control
  import xtc_pkg::*;
(
  input  logic                          clk,
  input  logic                          compute_reset,
  input  logic                          scan_en,

  // swap
  input  logic                          command_swap,
  input  logic                          auto_swap,
  output logic                          swap,

  // register port
  input  logic                          request,
  input  logic [9:0]                    request_address,
  input  logic [PATHS*TAPS/2-1:0]       register_write,
  input  logic [31:0]                   register_data,
  output logic [31:0]                   read_word,

  // other pending writes
  input  logic                          load_read,
  input  logic [3:0]                    load_index,
  input  logic [31:0]                   load_data,
  input  logic                          fit_result,
  input  logic [1:0]                    fit_pair,
  input  logic [PAIR_TAPS*TAP_BITS-1:0] mirror,

  // sets
  output logic [TAP_SET_BITS-1:0]       live_taps,
  output logic [TAP_SET_BITS-1:0]       pending_taps,
  output logic                          tap_load
);

  localparam int ENTRIES = PATHS * TAPS;
  localparam int WORDS = ENTRIES / 2;

  function automatic logic [TAP_SET_BITS-1:0] identity();
    logic [TAP_SET_BITS-1:0] taps;
    taps = '0;
    for (int j = 0; j < SUBCARRIERS; j++) begin
      taps[TAP_BITS*TAPS*j +: TAP_BITS] = 16'h0040;
    end
    return taps;
  endfunction

  // index in the pair's taps of entry f for pair p, or -1 when it is not one
  function automatic int pair_tap(int p, int f);
    int path;
    int t;
    path = f / TAPS;
    t = f % TAPS;
    if (path == p) begin
      return t;
    end
    if (path == p + 1) begin
      return TAPS + t;
    end
    if (path == 4 + 2 * p) begin
      return 2 * TAPS + t;
    end
    if (path == 5 + 2 * p) begin
      return 3 * TAPS + t;
    end
    return -1;
  endfunction

  localparam logic [TAP_SET_BITS-1:0] IDENTITY = identity();

  assign swap = command_swap | auto_swap;

  always_ff @(posedge clk) begin
    tap_load <= compute_reset | swap;
  end

  // live set
  logic live_clk;

  xtc_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (compute_reset | swap),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (compute_reset) begin
      live_taps <= IDENTITY;
    end else begin
      live_taps <= pending_taps;
    end
  end

  // fit result: the live set with the pair's taps from the mirror
  logic [TAP_SET_BITS-1:0] result_taps;

  for (genvar f = 0; f < ENTRIES; f++) begin : result_entry
    localparam int TAP0 = pair_tap(0, f);
    localparam int TAP1 = pair_tap(1, f);
    localparam int TAP2 = pair_tap(2, f);
    localparam int INDEX0 = (TAP0 < 0) ? 0 : TAP0;
    localparam int INDEX1 = (TAP1 < 0) ? 0 : TAP1;
    localparam int INDEX2 = (TAP2 < 0) ? 0 : TAP2;

    always_comb begin
      result_taps[TAP_BITS*f +: TAP_BITS] = live_taps[TAP_BITS*f +: TAP_BITS];
      if (fit_pair == 2'd0 && TAP0 >= 0) begin
        result_taps[TAP_BITS*f +: TAP_BITS] = mirror[TAP_BITS*INDEX0 +: TAP_BITS];
      end
      if (fit_pair == 2'd1 && TAP1 >= 0) begin
        result_taps[TAP_BITS*f +: TAP_BITS] = mirror[TAP_BITS*INDEX1 +: TAP_BITS];
      end
      if (fit_pair == 2'd2 && TAP2 >= 0) begin
        result_taps[TAP_BITS*f +: TAP_BITS] = mirror[TAP_BITS*INDEX2 +: TAP_BITS];
      end
    end
  end

  // register port, beside the sets
  // The held request is stable from before the synchronized request rises
  // until the handshake closes, so its data and the read selects are
  // registered here while no request is seen. The wires from the register
  // file then stay off the paths that start in the action cycle.
  logic [31:0]      register_data_q;
  logic [WORDS-1:0] read_pending;
  logic [WORDS-1:0] read_live;

  always_ff @(posedge clk) begin
    if (!request) begin
      register_data_q <= register_data;
      for (int i = 0; i < WORDS; i++) begin
        read_pending[i] <= request_address == 10'h040 + 10'(i);
        read_live[i]    <= request_address == 10'h060 + 10'(i);
      end
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < WORDS; i++) begin
      read_word |= {32{read_pending[i]}} & pending_taps[32*i +: 32];
      read_word |= {32{read_live[i]}} & live_taps[32*i +: 32];
    end
  end

  // load writes, a cycle after the read of their saved word
  logic [WORDS-1:0] load_write;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      load_write[i] <= ~compute_reset & load_read & load_index == 4'(i);
    end
  end

  // pending set, one clock gate per register word
  for (genvar i = 0; i < WORDS; i++) begin : pending_word
    logic        word_load;
    logic        word_clk;
    logic [31:0] word_fill;
    logic [31:0] word;

    assign word_load = load_write[i] & ~register_write[i] & ~compute_reset;

    xtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (compute_reset | register_write[i] | load_write[i] | fit_result),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_comb begin
      if (compute_reset) begin
        word_fill = IDENTITY[32*i +: 32];
      end else if (register_write[i]) begin
        word_fill = register_data_q;
      end else begin
        word_fill = result_taps[32*i +: 32];
      end
    end

    always_ff @(posedge word_clk) begin
      if (word_load) begin
        word <= load_data;
      end else begin
        word <= word_fill;
      end
    end

    assign pending_taps[32*i +: 32] = word;
  end

endmodule
