// Both resets at their minimum length from an all-X start; control outputs watched in every cycle after
`timescale 1ns/1ps

`ifndef DUT
`define DUT xtc_top
`endif

module reset_x_tb;

  localparam real CLK_PERIOD = 0.64;
  localparam real CFG_PERIOD = 4.0;
  localparam real CFG_OFFSET = 0.37;
  localparam int COMPUTE_RESET_CYCLES = 4;
  localparam int CONFIG_RESET_CYCLES = 3;
  localparam int WATCH_CFG_CYCLES = 300;
  localparam int ACK_TIMEOUT = 40;
  localparam logic [9:0] CTRL_ADDRESS = 10'h001;
  localparam logic [9:0] STATUS_ADDRESS = 10'h005;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic out_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [61:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (1'b0),
    .in_data   ('0),
    .out_valid (out_valid),
    .out_data  (),
    .fb_valid  (1'b0),
    .fb_data   ('0),
    .rx_in     ('0),
    .rx_out    (),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // The synchronizers put each domain in reset two cycles after its input
  // falls, so a domain's first cycle out of reset is its reset length plus two.
  int clk_edges = 0;
  int cfg_edges = 0;
  bit compute_watch = 1'b0;
  bit config_watch = 1'b0;
  int compute_cycles = 0;
  int config_cycles = 0;
  int unknown_out_valid = 0;
  int unknown_scan_out = 0;
  int unknown_reg_ack = 0;
  int unknown_reg_rdata = 0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    if (clk_edges == COMPUTE_RESET_CYCLES - 1) rst_n <= #(CLK_PERIOD / 4) 1'b1;
    if (clk_edges == COMPUTE_RESET_CYCLES + 1) compute_watch <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges <= cfg_edges + 1;
    if (cfg_edges == CONFIG_RESET_CYCLES - 1) cfg_rst_n <= #(CFG_PERIOD / 4) 1'b1;
    if (cfg_edges == CONFIG_RESET_CYCLES + 1) config_watch <= 1'b1;
  end

  // outputs sampled late in each cycle of their clock
  always @(negedge clk) begin
    if (compute_watch) begin
      compute_cycles++;
      if ($isunknown(out_valid)) begin
        if (unknown_out_valid == 0) $display("RESET first unknown out_valid at compute cycle %0d", compute_cycles);
        unknown_out_valid++;
      end
      if ($isunknown(scan_out)) begin
        if (unknown_scan_out == 0) $display("RESET first unknown scan_out at compute cycle %0d", compute_cycles);
        unknown_scan_out++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (config_watch) begin
      config_cycles++;
      if ($isunknown(reg_ack)) begin
        if (unknown_reg_ack == 0) $display("RESET first unknown reg_ack at config cycle %0d", config_cycles);
        unknown_reg_ack++;
      end
      if ($isunknown(reg_rdata)) begin
        if (unknown_reg_rdata == 0) $display("RESET first unknown reg_rdata at config cycle %0d", config_cycles);
        unknown_reg_rdata++;
      end
    end
  end

  // one register read; the request is dropped for two cycles after it
  task automatic read_register(input logic [9:0] address, output logic [31:0] data, output int wait_cycles);
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT);
    data = reg_rdata;
    #(CFG_PERIOD / 4);
    reg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b0 && wait_cycles < 2 * ACK_TIMEOUT);
    repeat (2) @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
  endtask

  // A second compute reset, also at its minimum length, starts a nanosecond
  // before the read below is taken, so that the read reaches the register
  // file in the reset and is refused with zero data.
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  int ctrl_wait;
  int status_wait;

  initial begin
    wait (cfg_edges == CONFIG_RESET_CYCLES + 3);
    #(CFG_PERIOD / 4);
    fork
      read_register(CTRL_ADDRESS, ctrl_value, ctrl_wait);
      begin
        #(CFG_PERIOD / 2);
        rst_n = 1'b0;
        repeat (COMPUTE_RESET_CYCLES) @(posedge clk);
        #(CLK_PERIOD / 4);
        rst_n = 1'b1;
      end
    join
    $display("RESET read CTRL %h after %0d cycles", ctrl_value, ctrl_wait);
    read_register(STATUS_ADDRESS, status_value, status_wait);
    $display("RESET read STATUS %h after %0d cycles", status_value, status_wait);
    wait (config_cycles >= WATCH_CFG_CYCLES);
    #(CFG_PERIOD / 2);
    $display("RESET watched %0d compute cycles and %0d config cycles", compute_cycles, config_cycles);
    $display("RESET unknown out_valid %0d scan_out %0d reg_ack %0d reg_rdata %0d",
             unknown_out_valid, unknown_scan_out, unknown_reg_ack, unknown_reg_rdata);
    $display("RESET read CTRL %0d", ctrl_wait < ACK_TIMEOUT && ctrl_value === 32'h0);
    $display("RESET read STATUS %0d", status_wait < ACK_TIMEOUT && status_value === STATUS_RESET);
    $display("RESET done");
    $finish;
  end

endmodule
