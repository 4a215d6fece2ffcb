// Receive-path bus: three plain register stages, placed to suit the tile row.
module xtc_passthrough
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic [VECTOR_BITS-1:0] rx_in,
  output logic [VECTOR_BITS-1:0] rx_out
);

  logic [VECTOR_BITS-1:0] stage1;
  logic [VECTOR_BITS-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= rx_in;
    stage2 <= stage1;
    rx_out <= stage2;
  end

endmodule
