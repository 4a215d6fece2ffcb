// xtc_reg_file.sv of commit 1fc8337, from before the bridge's reset fixes, kept as a failing input of the power-up check
// Register file of the compute domain.
// It decides the action cycle of each access that the bridge passes on,
// decodes the address, keeps the control, status and index registers, turns
// COMMAND writes into accepted or refused commands and forms the read value.
// Every read completes in the cycle after its action. A register's value is
// taken into a flop in the action cycle, and a read of SAVED, or of CAP_LOW or
// CAP_HIGH while neither a capture nor a fit is busy, takes its data from the
// SRAM in the cycle after.
// The address is decoded into flops every cycle, so that the action, the
// write enables and the read multiplexers start from registers.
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
  output logic                    action,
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
  input  logic [31:0]             tap_read_word,
  output logic [5*TAPS-1:0]       pending_write,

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
  input  logic [PHASES*32-1:0]    capture_output_words,
  input  logic [PHASES*32-1:0]    capture_feedback_words
);

  localparam int WORDS = 5 * TAPS;
  localparam logic [31:0] ID_VALUE = 32'h5854_4300 | 32'(TAPS);

  // address decode
  // The held request is stable from before the synchronized request rises
  // until the handshake closes. Its decode is registered while no request is
  // seen and holds while one is, so it is valid whenever the request is.
  logic [4:0]       window_index;
  logic             in_window;
  logic             select_id;
  logic             select_ctrl;
  logic             select_fb_delay;
  logic             select_monitor;
  logic             select_command;
  logic             select_status;
  logic             select_pass_cycles;
  logic             select_cap_index;
  logic             select_cap_low;
  logic             select_cap_high;
  logic             select_saved;
  logic [WORDS-1:0] select_pending_word;
  logic             write_q;
  logic [3:0]       index_q;

  assign window_index = request_address[4:0];
  assign in_window    = window_index < 5'(WORDS);

  always_ff @(posedge clk) begin
    if (!request) begin
      select_id          <= request_address == 10'h000;
      select_ctrl        <= request_address == 10'h001;
      select_fb_delay    <= request_address == 10'h002;
      select_monitor     <= request_address == 10'h003;
      select_command     <= request_address == 10'h004;
      select_status      <= request_address == 10'h005;
      select_pass_cycles <= request_address == 10'h006;
      select_cap_index   <= request_address == 10'h008;
      select_cap_low     <= request_address == 10'h009;
      select_cap_high    <= request_address == 10'h00A;
      select_saved       <= request_address[9:5] == 5'b00100 && in_window;
      for (int i = 0; i < WORDS; i++) begin
        select_pending_word[i] <= request_address == 10'h040 + 10'(i);
      end
      write_q <= request_write;
      index_q <= window_index[3:0];
    end
  end

  // action cycle
  logic loop_owns_capture;
  logic capture_word_read;

  assign loop_owns_capture = capture_busy | fit_busy;
  assign capture_word_read = (select_cap_low | select_cap_high) & ~write_q & ~loop_owns_capture;

  assign action        = request & ~compute_reset & (~select_saved | tap_bank_free);
  assign saved_waiting = request & select_saved;

  logic write_action;

  assign write_action = action & write_q;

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
  assign command_load     = command_bits[3] & ~several_commands & load_allowed;
  assign command_refused  = (command_bits[0] | command_bits[1] | command_bits[3])
                          & ~(command_capture | command_fit | command_load);

  // The swap enables the live set's clock gate in the south strip, so its
  // decode is registered while no request is seen, as the selects are, and
  // only the request qualifies it in the action cycle.
  logic swap_command_q;

  always_ff @(posedge clk) begin
    if (!request) begin
      swap_command_q <= request_write & request_address == 10'h004 & request_data[2];
    end
  end

  assign command_swap = request & ~compute_reset & swap_command_q;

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
  assign pending_write = {WORDS{request & ~compute_reset & write_q}} & select_pending_word;

  assign saved_access = action & select_saved;
  assign saved_index  = index_q;

  // capture read-back
  assign capture_read         = action & capture_word_read;
  assign capture_read_sram    = cap_index[9:8];
  assign capture_read_address = cap_index[7:0];

  // register value in the action cycle
  logic [31:0] status_value;

  assign status_value = {8'd0, swaps, 6'd0, fit_done, refused,
                         1'b0, capture_valid, capture_pair, wait_monitor, load_busy, fit_busy, capture_busy};

  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    register_value |= {32{select_id}} & ID_VALUE;
    register_value |= {32{select_ctrl}} & {20'd0, ctrl_passes, ctrl_k, ctrl_pair, ctrl_auto, ctrl_loop};
    register_value |= {32{select_fb_delay}} & {22'd0, fb_delay_q};
    register_value |= {32{select_monitor}} & {30'd0, monitor_q};
    register_value |= {32{select_status}} & status_value;
    register_value |= {32{select_pass_cycles}} & {16'd0, pass_cycles};
    register_value |= {32{select_cap_index}} & {21'd0, cap_index};
    register_value |= tap_read_word;
  end

  // The tap sets' word comes from the south strip, so the value is registered
  // here, and the bridge's hold register loads it a cycle later.
  logic [31:0] register_value_q;

  always_ff @(posedge clk) begin
    if (action && !write_q) begin
      register_value_q <= register_value;
    end
  end

  // read value in the cycle after the action
  // The SRAM words arrive late, so each source has its own one-hot select
  // flop, set in the action cycle, and the words meet in a single AND-OR.
  // capture word s: SRAM s / 4, feedback set if bit 1, high half if bit 0
  logic                read_register;
  logic                read_saved;
  logic [2*PHASES-1:0] read_capture;

  always_ff @(posedge clk) begin
    if (action && !write_q) begin
      read_register <= ~select_saved & ~capture_word_read;
      read_saved    <= select_saved;
      for (int s = 0; s < 2 * PHASES; s++) begin
        read_capture[s] <= capture_word_read & {cap_index[9:8], cap_index[10], select_cap_high} == 4'(s);
      end
    end
  end

  always_comb begin
    read_data = {32{read_register}} & register_value_q;
    read_data |= {32{read_saved}} & saved_read_data;
    for (int j = 0; j < PHASES / 2; j++) begin
      read_data |= {32{read_capture[4*j]}} & capture_output_words[64*j +: 32];
      read_data |= {32{read_capture[4*j + 1]}} & capture_output_words[64*j + 32 +: 32];
      read_data |= {32{read_capture[4*j + 2]}} & capture_feedback_words[64*j +: 32];
      read_data |= {32{read_capture[4*j + 3]}} & capture_feedback_words[64*j + 32 +: 32];
    end
  end

endmodule
