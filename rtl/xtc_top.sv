module xtc_top
  import xtc_pkg::*;
(
  // clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,

  // sample in, west
  input  logic                     in_valid,
  input  logic [VECTOR_BITS-1:0]   in_data,

  // sample out, east
  output logic                     out_valid,
  output logic [VECTOR_BITS-1:0]   out_data,

  // monitor feedback, south
  input  logic                     fb_valid,
  input  logic [FEEDBACK_BITS-1:0] fb_data,

  // receive pass-through, north to south
  input  logic [VECTOR_BITS-1:0]   rx_in,
  output logic [VECTOR_BITS-1:0]   rx_out,

  // register port, cfg_clk
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [9:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // compute reset
  logic reset_sync_n;
  logic compute_reset;

  xtc_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  assign compute_reset = ~reset_sync_n;

  // feeders
  logic                              sample_valid;
  logic [VECTOR_BITS-1:0]            sample_data;
  logic [PHASES-1:0]                 tile_enable;
  logic [PHASES*TAPS*PHASE_BITS-1:0] tile_samples;

  xtc_input_stage u_input_stage (
    .clk           (clk),
    .compute_reset (compute_reset),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .tile_enable   (tile_enable),
    .tile_samples  (tile_samples)
  );

  // tile row, u_tile0 at the west
  logic [TAP_SET_BITS-1:0]      live_taps;
  logic                         tap_load;
  logic [PHASES*PHASE_BITS-1:0] tile_results;

  xtc_tile u_tile0 (
    .clk      (clk),
    .x_en     (tile_enable[0]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*0 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*0 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*0 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile1 (
    .clk      (clk),
    .x_en     (tile_enable[1]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*1 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*1 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*1 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile2 (
    .clk      (clk),
    .x_en     (tile_enable[2]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*2 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*2 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*2 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile3 (
    .clk      (clk),
    .x_en     (tile_enable[3]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*3 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*3 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*3 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile4 (
    .clk      (clk),
    .x_en     (tile_enable[4]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*4 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*4 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*4 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile5 (
    .clk      (clk),
    .x_en     (tile_enable[5]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*5 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*5 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*5 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile6 (
    .clk      (clk),
    .x_en     (tile_enable[6]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*6 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*6 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*6 +: TILE_SCAN_CHAINS])
  );

  xtc_tile u_tile7 (
    .clk      (clk),
    .x_en     (tile_enable[7]),
    .x_data   (tile_samples[TAPS*PHASE_BITS*7 +: TAPS*PHASE_BITS]),
    .tap_load (tap_load),
    .tap_data (live_taps),
    .y_data   (tile_results[PHASE_BITS*7 +: PHASE_BITS]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS]),
    .scan_out (scan_out[TILE_SCAN_CHAINS*7 +: TILE_SCAN_CHAINS])
  );

  // collector
  xtc_output_stage u_output_stage (
    .clk           (clk),
    .compute_reset (compute_reset),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .tile_results  (tile_results),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  // taps, learning loop and register port
  xtc_control u_control (
    .clk           (clk),
    .compute_reset (compute_reset),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .live_taps     (live_taps),
    .tap_load      (tap_load),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en)
  );

  // receive pass-through
  xtc_passthrough u_passthrough (
    .clk    (clk),
    .rx_in  (rx_in),
    .rx_out (rx_out)
  );

  // chains of the top are stitched after placement
  assign scan_out[SCAN_CHAINS-1:8*TILE_SCAN_CHAINS] = '0;

endmodule
