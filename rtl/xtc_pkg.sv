package xtc_pkg;

  // sizing
  localparam int TAPS = 3;

  // vector format
  localparam int SUBCARRIERS = 4;
  localparam int PHASES = 8;
  localparam int SAMPLE_BITS = 16;
  localparam int VECTOR_BITS = SUBCARRIERS * PHASES * SAMPLE_BITS;
  localparam int PHASE_BITS = SUBCARRIERS * SAMPLE_BITS;
  localparam int FEEDBACK_BITS = 2 * PHASES * SAMPLE_BITS;

  // tap set: paths 0-3 direct, 4-9 cross
  localparam int PATHS = 10;
  localparam int TAP_BITS = 16;
  localparam int TAP_SET_BITS = PATHS * TAPS * TAP_BITS;

  // learning loop
  localparam int PAIR_TAPS = 4 * TAPS;
  localparam int CAPTURE_VECTORS = 256;
  localparam int ACCUMULATOR_BITS = 20;

  // scan
  localparam int TILE_SCAN_CHAINS = 6;
  localparam int TOP_SCAN_CHAINS = 14;
  localparam int SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
