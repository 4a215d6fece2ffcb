// Three registers; the last is clocked behind a chain of buffers
module skew_bad (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire q0;
 wire q1;
 wire late_clk;
 wire clk_0;
 wire clk_1;
 wire clk_2;
 wire clk_3;
 wire clk_4;
 wire clk_5;
 wire clk_6;
 wire clk_7;
 wire clk_8;
 wire clk_9;
 wire clk_10;
 wire clk_11;

 BUFx2_ASAP7_75t_L root (.A(clk),
    .Y(clk_0));
 BUFx2_ASAP7_75t_L delay_1 (.A(clk_0),
    .Y(clk_1));
 BUFx2_ASAP7_75t_L delay_2 (.A(clk_1),
    .Y(clk_2));
 BUFx2_ASAP7_75t_L delay_3 (.A(clk_2),
    .Y(clk_3));
 BUFx2_ASAP7_75t_L delay_4 (.A(clk_3),
    .Y(clk_4));
 BUFx2_ASAP7_75t_L delay_5 (.A(clk_4),
    .Y(clk_5));
 BUFx2_ASAP7_75t_L delay_6 (.A(clk_5),
    .Y(clk_6));
 BUFx2_ASAP7_75t_L delay_7 (.A(clk_6),
    .Y(clk_7));
 BUFx2_ASAP7_75t_L delay_8 (.A(clk_7),
    .Y(clk_8));
 BUFx2_ASAP7_75t_L delay_9 (.A(clk_8),
    .Y(clk_9));
 BUFx2_ASAP7_75t_L delay_10 (.A(clk_9),
    .Y(clk_10));
 BUFx2_ASAP7_75t_L delay_11 (.A(clk_10),
    .Y(clk_11));
 DFFHQNx1_ASAP7_75t_L first (.CLK(clk_0),
    .D(a),
    .QN(q0));
 DFFHQNx1_ASAP7_75t_L second (.CLK(clk_0),
    .D(a),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_L late (.CLK(clk_11),
    .D(a),
    .QN(y));
endmodule
