// Register file of the compute domain.
// It decides the action cycle of each access that the bridge passes on,
// decodes the address, keeps the control, status and index registers, turns
// COMMAND writes into accepted or refused commands and forms the read value.
// A read of SAVED, or of CAP_LOW or CAP_HIGH while neither a capture nor a
// fit is busy, takes its data from the SRAM in the cycle after the action.
module xtc_reg_file
  import xtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    compute_reset,

  // bridge
  input  logic                    request,
  input  logic                    request_write,
  input  logic [9:0]              request_address,
  input  logic [11:0]             request_data,
  input  logic                    in_progress,
  output logic                    action,
  output logic                    action_slow,
  output logic [31:0]             read_data,

  // control fields
  output logic                    ctrl_loop,
  output logic                    ctrl_auto,
  output logic [1:0]              ctrl_pair,
  output logic [3:0]              ctrl_k,
  output logic [3:0]              ctrl_passes,
  output logic [9:0]              fb_delay,
  output logic [1:0]              monitor,
  input  logic                    loop_advance,

  // commands
  output logic                    command_capture,
  output logic                    command_fit,
  output logic                    command_swap,
  output logic                    command_load,

  // status
  input  logic                    capture_busy,
  input  logic                    fit_busy,
  input  logic                    load_busy,
  input  logic                    wait_monitor,
  input  logic [1:0]              capture_pair,
  input  logic                    capture_valid,
  input  logic                    fit_result,
  input  logic                    swap,
  input  logic [15:0]             pass_cycles,

  // tap sets
  input  logic [TAP_SET_BITS-1:0] live_taps,
  input  logic [TAP_SET_BITS-1:0] pending_taps,
  output logic                    pending_write,
  output logic [3:0]              pending_index,

  // saved set in the tap bank
  input  logic                    tap_bank_free,
  output logic                    saved_waiting,
  output logic                    saved_access,
  output logic [3:0]              saved_index,
  input  logic [31:0]             saved_read_data,

  // capture read-back
  output logic                    capture_read,
  output logic [1:0]              capture_read_sram,
  output logic [7:0]              capture_read_address,
  input  logic [63:0]             capture_output_word,
  input  logic [63:0]             capture_feedback_word
);

  localparam int WORDS = 5 * TAPS;
  localparam logic [31:0] ID_VALUE = 32'h5854_4300 | 32'(TAPS);

  // address decode
  logic [4:0] window_index;
  logic       in_window;
  logic       select_id;
  logic       select_ctrl;
  logic       select_fb_delay;
  logic       select_monitor;
  logic       select_command;
  logic       select_status;
  logic       select_pass_cycles;
  logic       select_cap_index;
  logic       select_cap_low;
  logic       select_cap_high;
  logic       select_pending;
  logic       select_live;
  logic       select_saved;

  assign window_index       = request_address[4:0];
  assign in_window          = window_index < 5'(WORDS);
  assign select_id          = request_address == 10'h000;
  assign select_ctrl        = request_address == 10'h001;
  assign select_fb_delay    = request_address == 10'h002;
  assign select_monitor     = request_address == 10'h003;
  assign select_command     = request_address == 10'h004;
  assign select_status      = request_address == 10'h005;
  assign select_pass_cycles = request_address == 10'h006;
  assign select_cap_index   = request_address == 10'h008;
  assign select_cap_low     = request_address == 10'h009;
  assign select_cap_high    = request_address == 10'h00A;
  assign select_pending     = request_address[9:5] == 5'b00010 && in_window;
  assign select_live        = request_address[9:5] == 5'b00011 && in_window;
  assign select_saved       = request_address[9:5] == 5'b00100 && in_window;

  // action cycle
  logic loop_owns_capture;
  logic capture_word_read;

  assign loop_owns_capture = capture_busy | fit_busy;
  assign capture_word_read = (select_cap_low | select_cap_high) & ~request_write & ~loop_owns_capture;

  assign action        = request & ~compute_reset & (~select_saved | tap_bank_free);
  assign action_slow   = (select_saved & ~request_write) | capture_word_read;
  assign saved_waiting = request & select_saved;

  logic write_action;

  assign write_action = action & request_write;

  // registers
  logic [9:0]  fb_delay_q;
  logic [1:0]  monitor_q;
  logic [10:0] cap_index;
  logic        refused;
  logic        fit_done;
  logic [7:0]  swaps;

  assign fb_delay = fb_delay_q;
  assign monitor  = monitor_q;

  // commands
  logic [3:0] command_bits;
  logic       several_commands;
  logic       capture_allowed;
  logic       fit_allowed;
  logic       load_allowed;
  logic       command_refused;

  assign command_bits     = write_action && select_command ? request_data[3:0] : 4'b0000;
  assign several_commands = (command_bits[0] & command_bits[1])
                          | (command_bits[0] & command_bits[3])
                          | (command_bits[1] & command_bits[3]);
  assign capture_allowed  = ~capture_busy & ~fit_busy & ~ctrl_loop;
  assign fit_allowed      = capture_valid & ~capture_busy & ~fit_busy & ~load_busy & ~ctrl_loop;
  assign load_allowed     = ~fit_busy & ~load_busy & ~ctrl_loop;

  assign command_capture  = command_bits[0] & ~several_commands & capture_allowed;
  assign command_fit      = command_bits[1] & ~several_commands & fit_allowed;
  assign command_swap     = command_bits[2];
  assign command_load     = command_bits[3] & ~several_commands & load_allowed;
  assign command_refused  = (command_bits[0] | command_bits[1] | command_bits[3])
                          & ~(command_capture | command_fit | command_load);

  // control and index registers
  logic [1:0] next_pair;

  assign next_pair = (ctrl_pair == 2'd2) ? 2'd0 : ctrl_pair + 2'd1;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      ctrl_loop   <= 1'b0;
      ctrl_auto   <= 1'b0;
      ctrl_pair   <= 2'd0;
      ctrl_k      <= 4'd8;
      ctrl_passes <= 4'd0;
      fb_delay_q  <= '0;
      monitor_q   <= 2'd3;
      cap_index   <= '0;
    end else begin
      if (write_action && select_ctrl) begin
        ctrl_loop   <= request_data[0];
        ctrl_auto   <= request_data[1];
        ctrl_pair   <= (request_data[3:2] == 2'd3) ? 2'd0 : request_data[3:2];
        ctrl_k      <= (request_data[7:4] < 4'd4) ? 4'd4 : request_data[7:4];
        ctrl_passes <= request_data[11:8];
      end else if (loop_advance) begin
        ctrl_pair <= next_pair;
      end

      if (write_action && select_monitor) begin
        monitor_q <= request_data[1:0];
      end else if (loop_advance) begin
        monitor_q <= 2'd3;
      end

      if (write_action && select_fb_delay) begin
        fb_delay_q <= request_data[9:0];
      end

      if (write_action && select_cap_index) begin
        cap_index <= request_data[10:0];
      end
    end
  end

  // sticky flags and swap count
  logic clear_refused;
  logic clear_fit_done;

  assign clear_refused  = write_action & select_status & request_data[8];
  assign clear_fit_done = write_action & select_status & request_data[9];

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      refused  <= 1'b0;
      fit_done <= 1'b0;
      swaps    <= '0;
    end else begin
      if (command_refused) begin
        refused <= 1'b1;
      end else if (clear_refused) begin
        refused <= 1'b0;
      end

      if (fit_result) begin
        fit_done <= 1'b1;
      end else if (clear_fit_done) begin
        fit_done <= 1'b0;
      end

      if (swap) begin
        swaps <= swaps + 8'd1;
      end
    end
  end

  // tap set windows
  assign pending_write = write_action & select_pending;
  assign pending_index = window_index[3:0];

  assign saved_access = action & select_saved;
  assign saved_index  = window_index[3:0];

  // capture read-back
  assign capture_read         = action & capture_word_read;
  assign capture_read_sram    = cap_index[9:8];
  assign capture_read_address = cap_index[7:0];

  // read value in the action cycle
  logic [31:0] status_value;
  logic [31:0] fast_value;

  assign status_value = {8'd0, swaps, 6'd0, fit_done, refused,
                         1'b0, capture_valid, capture_pair, wait_monitor, load_busy, fit_busy, capture_busy};

  always_comb begin
    fast_value = '0;
    if (select_id) begin
      fast_value = ID_VALUE;
    end
    if (select_ctrl) begin
      fast_value = {20'd0, ctrl_passes, ctrl_k, ctrl_pair, ctrl_auto, ctrl_loop};
    end
    if (select_fb_delay) begin
      fast_value = {22'd0, fb_delay_q};
    end
    if (select_monitor) begin
      fast_value = {30'd0, monitor_q};
    end
    if (select_status) begin
      fast_value = status_value;
    end
    if (select_pass_cycles) begin
      fast_value = {16'd0, pass_cycles};
    end
    if (select_cap_index) begin
      fast_value = {21'd0, cap_index};
    end
    for (int i = 0; i < WORDS; i++) begin
      if (select_pending && window_index == 5'(i)) begin
        fast_value = pending_taps[32*i +: 32];
      end
      if (select_live && window_index == 5'(i)) begin
        fast_value = live_taps[32*i +: 32];
      end
    end
  end

  // source of a read that completes in the next cycle
  logic slow_from_saved;
  logic slow_from_feedback;
  logic slow_high_half;
  logic [63:0] slow_capture_word;

  always_ff @(posedge clk) begin
    if (action && action_slow) begin
      slow_from_saved    <= select_saved;
      slow_from_feedback <= cap_index[10];
      slow_high_half     <= select_cap_high;
    end
  end

  assign slow_capture_word = slow_from_feedback ? capture_feedback_word : capture_output_word;

  always_comb begin
    if (!in_progress) begin
      read_data = fast_value;
    end else if (slow_from_saved) begin
      read_data = saved_read_data;
    end else if (slow_high_half) begin
      read_data = slow_capture_word[63:32];
    end else begin
      read_data = slow_capture_word[31:0];
    end
  end

endmodule
