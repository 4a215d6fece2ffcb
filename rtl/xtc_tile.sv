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

endmodule
