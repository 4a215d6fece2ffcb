// The ports of xtc_top, with out_valid from a register that no reset reaches
module reset_bad (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          in_valid,
  input  logic [511:0]  in_data,
  output logic          out_valid,
  output logic [511:0]  out_data,
  input  logic          fb_valid,
  input  logic [255:0]  fb_data,
  input  logic [511:0]  rx_in,
  output logic [511:0]  rx_out,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [9:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [61:0]   scan_in,
  output logic [61:0]   scan_out
);

  logic valid_q;

  always_ff @(posedge clk) begin
    valid_q <= ~valid_q;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign out_valid = valid_q;
  assign out_data = '0;
  assign rx_out = rx_in;
  assign reg_rdata = reg_ack && reg_addr == 10'h001 ? 32'h80 : 32'h0;
  assign scan_out = '0;

endmodule
