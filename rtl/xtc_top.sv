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

endmodule
