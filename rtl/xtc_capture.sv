// Capture of one pair into the output and feedback SRAMs.
// A capture waits until MONITOR shows its pair, is then armed, and starts
// storing on the first output vector after a gap. From there the output set
// takes the next 256 valid output vectors and the feedback set skips FB_DELAY
// registered feedback vectors and takes the next 256. SRAM j of a set holds
// phases 2j and 2j + 1 of both subcarriers, one word per vector.
module xtc_capture
  import xtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     compute_reset,
  input  logic                     test_mode,

  // stream
  input  logic                     out_valid,
  input  logic [VECTOR_BITS-1:0]   out_data,
  input  logic                     fb_valid,
  input  logic [FEEDBACK_BITS-1:0] fb_data,

  // control
  input  logic                     start,
  input  logic [1:0]               start_pair,
  input  logic [1:0]               monitor,
  input  logic [9:0]               fb_delay,
  output logic                     busy,
  output logic                     wait_monitor,
  output logic                     complete,
  output logic [1:0]               pair,
  output logic                     valid,

  // read port of the learning loop
  input  logic                     loop_read,
  input  logic [1:0]               loop_read_sram,
  input  logic [7:0]               loop_read_address,

  // read port of the register file
  input  logic                     register_read,
  input  logic [1:0]               register_read_sram,
  input  logic [7:0]               register_read_address,

  // words read in the previous cycle, selected for the loop and raw for the
  // register file
  output logic [63:0]              output_word,
  output logic [63:0]              feedback_word,
  output logic [PHASES*32-1:0]     output_words,
  output logic [PHASES*32-1:0]     feedback_words
);

  localparam int SRAMS = PHASES / 2;

  typedef enum logic [1:0] {
    IDLE,
    WAITING,
    ARMED,
    STORING
  } capture_state_t;

  // R_fb
  logic                     fb_valid_q;
  logic [FEEDBACK_BITS-1:0] fb_data_q;

  always_ff @(posedge clk) begin
    fb_valid_q <= fb_valid;
    fb_data_q  <= fb_data;
  end

  // previous out_valid, for the start after a gap
  logic out_valid_q;

  always_ff @(posedge clk) begin
    out_valid_q <= out_valid;
  end

  // state
  capture_state_t state;
  logic [8:0]     output_count;
  logic [8:0]     feedback_count;
  logic [9:0]     skip;
  logic           trigger;
  logic           storing;
  logic           store_output;
  logic           feedback_vector;
  logic           store_feedback;
  logic           output_done;
  logic           feedback_done;

  assign busy         = state != IDLE;
  assign wait_monitor = state == WAITING;
  assign storing      = state == STORING;
  assign trigger      = state == ARMED && out_valid && !out_valid_q;

  assign store_output    = (trigger | (storing & out_valid & ~output_count[8])) & ~compute_reset;
  assign feedback_vector = storing & fb_valid_q & ~feedback_count[8];
  assign store_feedback  = feedback_vector & (skip == 10'd0) & ~compute_reset;

  assign output_done   = output_count[8] | (store_output & output_count[7:0] == 8'hFF);
  assign feedback_done = feedback_count[8] | (store_feedback & feedback_count[7:0] == 8'hFF);
  assign complete      = storing & output_done & feedback_done;

  always_ff @(posedge clk) begin
    if (compute_reset) begin
      state <= IDLE;
      pair  <= 2'd0;
      valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAITING;
            pair  <= start_pair;
            valid <= 1'b0;
          end
        end
        WAITING: begin
          if (monitor == pair) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (trigger) begin
            state <= STORING;
          end
        end
        default: begin
          if (complete) begin
            state <= IDLE;
            valid <= 1'b1;
          end
        end
      endcase
    end
  end

  // counters start at zero for every capture
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      output_count   <= '0;
      feedback_count <= '0;
    end else begin
      if (store_output) begin
        output_count <= output_count + 9'd1;
      end
      if (store_feedback) begin
        feedback_count <= feedback_count + 9'd1;
      end
    end
    if (trigger) begin
      skip <= fb_delay;
    end else if (feedback_vector && skip != 10'd0) begin
      skip <= skip - 10'd1;
    end
  end

  // one read port for both users, which never read at the same time
  logic       read;
  logic [1:0] read_sram;
  logic [7:0] read_address;
  logic [1:0] read_sram_q;

  assign read         = loop_read | register_read;
  assign read_sram    = loop_read ? loop_read_sram : register_read_sram;
  assign read_address = loop_read ? loop_read_address : register_read_address;

  always_ff @(posedge clk) begin
    if (read) begin
      read_sram_q <= read_sram;
    end
  end

  // pair select of the output vector
  logic [SAMPLE_BITS*PHASES-1:0] samples_a;
  logic [SAMPLE_BITS*PHASES-1:0] samples_b;

  always_comb begin
    case (pair)
      2'd1: begin
        samples_a = out_data[SAMPLE_BITS*PHASES*1 +: SAMPLE_BITS*PHASES];
        samples_b = out_data[SAMPLE_BITS*PHASES*2 +: SAMPLE_BITS*PHASES];
      end
      2'd2: begin
        samples_a = out_data[SAMPLE_BITS*PHASES*2 +: SAMPLE_BITS*PHASES];
        samples_b = out_data[SAMPLE_BITS*PHASES*3 +: SAMPLE_BITS*PHASES];
      end
      default: begin
        samples_a = out_data[SAMPLE_BITS*PHASES*0 +: SAMPLE_BITS*PHASES];
        samples_b = out_data[SAMPLE_BITS*PHASES*1 +: SAMPLE_BITS*PHASES];
      end
    endcase
  end

  // SRAMs
  logic [63:0] output_read [SRAMS];
  logic [63:0] feedback_read [SRAMS];

  for (genvar j = 0; j < SRAMS; j++) begin : sram
    logic        read_here;
    logic [63:0] output_write_word;
    logic [63:0] feedback_write_word;

    assign read_here = read && read_sram == 2'(j);

    assign output_write_word = {
      samples_b[SAMPLE_BITS*(2*j+1) +: SAMPLE_BITS],
      samples_a[SAMPLE_BITS*(2*j+1) +: SAMPLE_BITS],
      samples_b[SAMPLE_BITS*(2*j) +: SAMPLE_BITS],
      samples_a[SAMPLE_BITS*(2*j) +: SAMPLE_BITS]
    };

    assign feedback_write_word = {
      fb_data_q[SAMPLE_BITS*(PHASES+2*j+1) +: SAMPLE_BITS],
      fb_data_q[SAMPLE_BITS*(2*j+1) +: SAMPLE_BITS],
      fb_data_q[SAMPLE_BITS*(PHASES+2*j) +: SAMPLE_BITS],
      fb_data_q[SAMPLE_BITS*(2*j) +: SAMPLE_BITS]
    };

    xtc_sram_256x64 u_output (
      .clk        (clk),
      .enable     ((store_output | read_here) & ~test_mode),
      .write      (store_output),
      .address    (store_output ? output_count[7:0] : read_address),
      .write_data (output_write_word),
      .read_data  (output_read[j])
    );

    xtc_sram_256x64 u_feedback (
      .clk        (clk),
      .enable     ((store_feedback | read_here) & ~test_mode),
      .write      (store_feedback),
      .address    (store_feedback ? feedback_count[7:0] : read_address),
      .write_data (feedback_write_word),
      .read_data  (feedback_read[j])
    );
  end

  assign output_word   = output_read[read_sram_q];
  assign feedback_word = feedback_read[read_sram_q];

  for (genvar j = 0; j < SRAMS; j++) begin : raw_word
    assign output_words[64*j +: 64]   = output_read[j];
    assign feedback_words[64*j +: 64] = feedback_read[j];
  end

endmodule
