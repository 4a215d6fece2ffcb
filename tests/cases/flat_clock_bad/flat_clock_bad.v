// Two registers, the capture one clocked through a chain of clock buffers longer than the launch register's clock-to-output
module flat_clock_bad (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire q0;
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
 wire clk_12;
 wire clk_13;
 wire clk_14;
 wire clk_15;

 DFFHQNx1_ASAP7_75t_L launch (.CLK(clk),
    .D(a),
    .QN(q0));
 BUFx2_ASAP7_75t_L clock_0 (.A(clk),
    .Y(clk_0));
 BUFx2_ASAP7_75t_L clock_1 (.A(clk_0),
    .Y(clk_1));
 BUFx2_ASAP7_75t_L clock_2 (.A(clk_1),
    .Y(clk_2));
 BUFx2_ASAP7_75t_L clock_3 (.A(clk_2),
    .Y(clk_3));
 BUFx2_ASAP7_75t_L clock_4 (.A(clk_3),
    .Y(clk_4));
 BUFx2_ASAP7_75t_L clock_5 (.A(clk_4),
    .Y(clk_5));
 BUFx2_ASAP7_75t_L clock_6 (.A(clk_5),
    .Y(clk_6));
 BUFx2_ASAP7_75t_L clock_7 (.A(clk_6),
    .Y(clk_7));
 BUFx2_ASAP7_75t_L clock_8 (.A(clk_7),
    .Y(clk_8));
 BUFx2_ASAP7_75t_L clock_9 (.A(clk_8),
    .Y(clk_9));
 BUFx2_ASAP7_75t_L clock_10 (.A(clk_9),
    .Y(clk_10));
 BUFx2_ASAP7_75t_L clock_11 (.A(clk_10),
    .Y(clk_11));
 BUFx2_ASAP7_75t_L clock_12 (.A(clk_11),
    .Y(clk_12));
 BUFx2_ASAP7_75t_L clock_13 (.A(clk_12),
    .Y(clk_13));
 BUFx2_ASAP7_75t_L clock_14 (.A(clk_13),
    .Y(clk_14));
 BUFx2_ASAP7_75t_L clock_15 (.A(clk_14),
    .Y(clk_15));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_15),
    .D(q0),
    .QN(y));
endmodule
