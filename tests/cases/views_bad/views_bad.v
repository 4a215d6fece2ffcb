// Small block for the view checks' bad cases
module views_bad (clk, en, d, q);
  input clk;
  input en;
  input [1:0] d;
  output [1:0] q;

  wire [1:0] d_buffered;
  wire [1:0] q_n;
  wire [1:0] q_next;

  BUFx2_ASAP7_75t_L d_buffer0 (.A(d[0]), .Y(d_buffered[0]));
  BUFx2_ASAP7_75t_L d_buffer1 (.A(d[1]), .Y(d_buffered[1]));
  AND2x2_ASAP7_75t_L gate0 (.A(d_buffered[0]), .B(en), .Y(q_next[0]));
  AND2x2_ASAP7_75t_L gate1 (.A(d_buffered[1]), .B(en), .Y(q_next[1]));
  DFFHQNx1_ASAP7_75t_L flop0 (.CLK(clk), .D(q_next[0]), .QN(q_n[0]));
  DFFHQNx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q_next[1]), .QN(q_n[1]));
  INVx2_ASAP7_75t_L out0 (.A(q_n[0]), .Y(q[0]));
  INVx2_ASAP7_75t_L out1 (.A(q_n[1]), .Y(q[1]));
endmodule
