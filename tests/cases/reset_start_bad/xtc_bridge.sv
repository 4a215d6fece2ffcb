// xtc_bridge.sv of commit 1fc8337, from before the bridge's reset fixes, kept as a failing input of the power-up check
// Register-port bridge between cfg_clk and clk.
// The cfg_clk side captures a request from the port into its own flops and
// raises a request level, which the clk side synchronizes, acts on once and
// answers with an acknowledge level. The clk side also returns a seen level,
// so that a configuration reset can cancel a request that has not acted and
// go back to idle only once the clk side has let go of it.
module xtc_bridge (
  // configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // compute side
  input  logic        clk,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        action,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAITING,
    ACKNOWLEDGED,
    CANCELLING,
    CLOSING
  } bridge_state_t;

  // levels between the clocks
  logic        request_level;
  logic        seen;
  logic        acknowledge;
  logic [31:0] read_hold;

  // cfg_clk side
  logic          cfg_reset_synced;
  logic          cfg_in_reset;
  logic          seen_cfg;
  logic          acknowledge_cfg;
  logic [31:0]   read_hold_cfg;
  bridge_state_t state;
  logic          armed;
  logic          held_write;
  logic [9:0]    held_address;
  logic [31:0]   held_data;
  logic          ack_q;
  logic [31:0]   rdata_q;

  xtc_sync u_cfg_reset (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_reset_synced)
  );

  assign cfg_in_reset = ~cfg_reset_synced;

  xtc_sync #(
    .WIDTH (2)
  ) u_levels_to_cfg (
    .clk (cfg_clk),
    .d   ({seen, acknowledge}),
    .q   ({seen_cfg, acknowledge_cfg})
  );

  // The read data is held stable while the acknowledge level is high, so it is
  // taken straight across, qualified by the synchronized acknowledge.
  assign read_hold_cfg = read_hold;

  // The request level and the held request are never reset: a reset in the
  // middle of a transfer only cancels it, and the held address and data must
  // stay stable until the clk side has let go.
  always_ff @(posedge cfg_clk) begin
    if (cfg_in_reset) begin
      armed   <= 1'b0;
      ack_q   <= 1'b0;
      rdata_q <= '0;
      case (state)
        WAITING,
        ACKNOWLEDGED,
        CANCELLING: begin
          // A level that is already low has nothing left to cancel. Only
          // power-up leaves these states with the level low, and the clk
          // side would then never raise seen. CLOSING holds the level low
          // for the same reason.
          if (seen_cfg || !request_level) begin
            request_level <= 1'b0;
            state         <= CLOSING;
          end else begin
            state <= CANCELLING;
          end
        end
        CLOSING: begin
          request_level <= 1'b0;
          if (!seen_cfg && !acknowledge_cfg) begin
            state <= IDLE;
          end
        end
        default: begin
          request_level <= 1'b0;
          state         <= IDLE;
        end
      endcase
    end else begin
      if (!reg_req) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (reg_req && armed) begin
            held_write    <= reg_we;
            held_address  <= reg_addr;
            held_data     <= reg_wdata;
            request_level <= 1'b1;
            state         <= WAITING;
          end
        end
        WAITING: begin
          if (acknowledge_cfg) begin
            ack_q   <= 1'b1;
            rdata_q <= read_hold_cfg;
            state   <= ACKNOWLEDGED;
          end
        end
        ACKNOWLEDGED: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            state         <= CLOSING;
          end
        end
        CANCELLING: begin
          if (seen_cfg || !request_level) begin
            request_level <= 1'b0;
            state         <= CLOSING;
          end
        end
        CLOSING: begin
          request_level <= 1'b0;
          if (!seen_cfg && !acknowledge_cfg) begin
            ack_q   <= 1'b0;
            rdata_q <= '0;
            state   <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

  // clk side
  logic request_synced;
  logic in_progress;

  xtc_sync u_request_to_clk (
    .clk (clk),
    .d   (request_level),
    .q   (request_synced)
  );

  // The held request is stable from before the level rises until the handshake
  // closes, so it is taken straight across, qualified by the synchronized level.
  // Passing it through its own synchronizers would let single bits resolve a
  // cycle after the level.
  assign request_write   = held_write;
  assign request_address = held_address;
  assign request_data    = held_data;

  assign request = request_synced & ~acknowledge & ~in_progress;

  // Cleared by the handshake alone, never by the compute reset. A write
  // completes in its action cycle and a read in the next one.
  always_ff @(posedge clk) begin
    seen        <= request_synced;
    in_progress <= action & ~request_write;
    if (in_progress || (action && request_write)) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
    if (in_progress) begin
      read_hold <= read_data;
    end else if (action) begin
      read_hold <= '0;
    end
  end

endmodule
