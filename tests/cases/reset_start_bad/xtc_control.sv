// xtc_control.sv of commit 1fc8337, from before the bridge's reset fixes, kept as a failing input of the power-up check
// Control plane: register port, tap sets, capture, LMS engine and learning loop.
module xtc_control
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     compute_reset,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst_n,
  input  logic                     out_valid,
  input  logic [VECTOR_BITS-1:0]   out_data,
  input  logic                     fb_valid,
  input  logic [FEEDBACK_BITS-1:0] fb_data,
  output logic [TAP_SET_BITS-1:0]  live_taps,
  output logic                     tap_load,
  input  logic                     reg_req,
  input  logic                     reg_we,
  input  logic [9:0]               reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,
  input  logic                     test_mode,
  input  logic                     scan_en
);

  // bridge to register file
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        action;
  logic [31:0] read_data;

  // control fields and commands
  logic       ctrl_loop;
  logic       ctrl_auto;
  logic [1:0] ctrl_pair;
  logic [3:0] ctrl_k;
  logic [3:0] ctrl_passes;
  logic [9:0] fb_delay;
  logic [1:0] monitor;
  logic       command_capture;
  logic       command_fit;
  logic       command_swap;
  logic       command_load;

  // capture
  logic        capture_busy;
  logic        wait_monitor;
  logic        capture_complete;
  logic [1:0]  capture_pair;
  logic        capture_valid;
  logic        register_capture_read;
  logic [1:0]  register_capture_sram;
  logic [7:0]  register_capture_address;
  logic        loop_capture_read;
  logic [1:0]  loop_capture_sram;
  logic [7:0]  loop_capture_address;
  logic [63:0] capture_output_word;
  logic [63:0] capture_feedback_word;
  logic [PHASES*32-1:0] capture_output_words;
  logic [PHASES*32-1:0] capture_feedback_words;

  // sequencer
  logic        loop_capture;
  logic        auto_swap;
  logic        loop_advance;
  logic        fit_busy;
  logic        seed_load;
  logic        seed_write;
  logic [3:0]  seed_index;
  logic        seed_fetch;
  logic [3:0]  seed_fetch_index;
  logic        pass_active;
  logic        pass_last;
  logic        fit_result;
  logic [15:0] pass_cycles;
  logic        load_busy;
  logic        load_read;
  logic [3:0]  load_read_index;
  logic        tap_bank_free;

  // tap sets and tap bank
  logic                          swap;
  logic [TAP_SET_BITS-1:0]       pending_taps;
  logic [31:0]                   tap_read_word;
  logic [5*TAPS-1:0]             pending_write;
  logic [PAIR_TAPS*TAP_BITS-1:0] mirror;
  logic                          saved_waiting;
  logic                          saved_access;
  logic [3:0]                    saved_index;
  logic [31:0]                   saved_read_data;

  xtc_bridge u_bridge (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .action          (action),
    .read_data       (read_data)
  );

  xtc_reg_file u_reg_file (
    .clk                    (clk),
    .compute_reset          (compute_reset),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data[11:0]),
    .action                 (action),
    .read_data              (read_data),
    .ctrl_loop              (ctrl_loop),
    .ctrl_auto              (ctrl_auto),
    .ctrl_pair              (ctrl_pair),
    .ctrl_k                 (ctrl_k),
    .ctrl_passes            (ctrl_passes),
    .fb_delay               (fb_delay),
    .monitor                (monitor),
    .loop_advance           (loop_advance),
    .command_capture        (command_capture),
    .command_fit            (command_fit),
    .command_swap           (command_swap),
    .command_load           (command_load),
    .capture_busy           (capture_busy),
    .fit_busy               (fit_busy),
    .load_busy              (load_busy),
    .wait_monitor           (wait_monitor),
    .capture_pair           (capture_pair),
    .capture_valid          (capture_valid),
    .fit_result             (fit_result),
    .swap                   (swap),
    .pass_cycles            (pass_cycles),
    .tap_read_word          (tap_read_word),
    .pending_write          (pending_write),
    .tap_bank_free          (tap_bank_free),
    .saved_waiting          (saved_waiting),
    .saved_access           (saved_access),
    .saved_index            (saved_index),
    .saved_read_data        (saved_read_data),
    .capture_read           (register_capture_read),
    .capture_read_sram      (register_capture_sram),
    .capture_read_address   (register_capture_address),
    .capture_output_words   (capture_output_words),
    .capture_feedback_words (capture_feedback_words)
  );

  xtc_tap_control u_tap_control (
    .clk             (clk),
    .compute_reset   (compute_reset),
    .scan_en         (scan_en),
    .command_swap    (command_swap),
    .auto_swap       (auto_swap),
    .swap            (swap),
    .request         (request),
    .request_address (request_address),
    .register_write  (pending_write),
    .register_data   (request_data),
    .read_word       (tap_read_word),
    .load_read       (load_read),
    .load_index      (load_read_index),
    .load_data       (saved_read_data),
    .fit_result      (fit_result),
    .fit_pair        (capture_pair),
    .mirror          (mirror),
    .live_taps       (live_taps),
    .pending_taps    (pending_taps),
    .tap_load        (tap_load)
  );

  xtc_capture u_capture (
    .clk                   (clk),
    .compute_reset         (compute_reset),
    .test_mode             (test_mode),
    .out_valid             (out_valid),
    .out_data              (out_data),
    .fb_valid              (fb_valid),
    .fb_data               (fb_data),
    .start                 (command_capture | loop_capture),
    .start_pair            (ctrl_pair),
    .monitor               (monitor),
    .fb_delay              (fb_delay),
    .busy                  (capture_busy),
    .wait_monitor          (wait_monitor),
    .complete              (capture_complete),
    .pair                  (capture_pair),
    .valid                 (capture_valid),
    .loop_read             (loop_capture_read),
    .loop_read_sram        (loop_capture_sram),
    .loop_read_address     (loop_capture_address),
    .register_read         (register_capture_read),
    .register_read_sram    (register_capture_sram),
    .register_read_address (register_capture_address),
    .output_word           (capture_output_word),
    .feedback_word         (capture_feedback_word),
    .output_words          (capture_output_words),
    .feedback_words        (capture_feedback_words)
  );

  xtc_sequencer u_sequencer (
    .clk              (clk),
    .compute_reset    (compute_reset),
    .ctrl_loop        (ctrl_loop),
    .ctrl_auto        (ctrl_auto),
    .ctrl_passes      (ctrl_passes),
    .command_fit      (command_fit),
    .command_load     (command_load),
    .capture_busy     (capture_busy),
    .capture_complete (capture_complete),
    .saved_waiting    (saved_waiting),
    .loop_capture     (loop_capture),
    .auto_swap        (auto_swap),
    .loop_advance     (loop_advance),
    .fit_busy         (fit_busy),
    .seed_load        (seed_load),
    .seed_write       (seed_write),
    .seed_index       (seed_index),
    .seed_fetch       (seed_fetch),
    .seed_fetch_index (seed_fetch_index),
    .pass_active      (pass_active),
    .pass_last        (pass_last),
    .fit_result       (fit_result),
    .pass_cycles      (pass_cycles),
    .load_busy        (load_busy),
    .load_read        (load_read),
    .load_read_index  (load_read_index),
    .tap_bank_free    (tap_bank_free)
  );

  xtc_lms_engine u_lms_engine (
    .clk                   (clk),
    .compute_reset         (compute_reset),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .live_taps             (live_taps),
    .pair                  (capture_pair),
    .ctrl_k                (ctrl_k),
    .seed_load             (seed_load),
    .seed_write            (seed_write),
    .seed_index            (seed_index),
    .seed_fetch            (seed_fetch),
    .seed_fetch_index      (seed_fetch_index),
    .pass_active           (pass_active),
    .pass_last             (pass_last),
    .mirror                (mirror),
    .capture_read          (loop_capture_read),
    .capture_read_sram     (loop_capture_sram),
    .capture_read_address  (loop_capture_address),
    .capture_output_word   (capture_output_word),
    .capture_feedback_word (capture_feedback_word),
    .load_read             (load_read),
    .load_index            (load_read_index),
    .saved_waiting         (saved_waiting),
    .saved_access          (saved_access),
    .saved_write           (request_write),
    .saved_index           (saved_index),
    .saved_data            (request_data),
    .saved_read_data       (saved_read_data)
  );

endmodule
