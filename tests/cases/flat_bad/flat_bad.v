// Two registers joined by a chain of inverters far longer than the clock period
module flat_bad (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire q0;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;
 wire n10;
 wire n11;
 wire n12;
 wire n13;
 wire n14;
 wire n15;
 wire n16;
 wire n17;
 wire n18;
 wire n19;
 wire n20;
 wire n21;
 wire n22;
 wire n23;
 wire n24;
 wire n25;
 wire n26;
 wire n27;
 wire n28;
 wire n29;

 DFFHQNx1_ASAP7_75t_L launch (.CLK(clk),
    .D(a),
    .QN(q0));
 INVx1_ASAP7_75t_L stage_0 (.A(q0),
    .Y(n0));
 INVx1_ASAP7_75t_L stage_1 (.A(n0),
    .Y(n1));
 INVx1_ASAP7_75t_L stage_2 (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_L stage_3 (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_L stage_4 (.A(n3),
    .Y(n4));
 INVx1_ASAP7_75t_L stage_5 (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_L stage_6 (.A(n5),
    .Y(n6));
 INVx1_ASAP7_75t_L stage_7 (.A(n6),
    .Y(n7));
 INVx1_ASAP7_75t_L stage_8 (.A(n7),
    .Y(n8));
 INVx1_ASAP7_75t_L stage_9 (.A(n8),
    .Y(n9));
 INVx1_ASAP7_75t_L stage_10 (.A(n9),
    .Y(n10));
 INVx1_ASAP7_75t_L stage_11 (.A(n10),
    .Y(n11));
 INVx1_ASAP7_75t_L stage_12 (.A(n11),
    .Y(n12));
 INVx1_ASAP7_75t_L stage_13 (.A(n12),
    .Y(n13));
 INVx1_ASAP7_75t_L stage_14 (.A(n13),
    .Y(n14));
 INVx1_ASAP7_75t_L stage_15 (.A(n14),
    .Y(n15));
 INVx1_ASAP7_75t_L stage_16 (.A(n15),
    .Y(n16));
 INVx1_ASAP7_75t_L stage_17 (.A(n16),
    .Y(n17));
 INVx1_ASAP7_75t_L stage_18 (.A(n17),
    .Y(n18));
 INVx1_ASAP7_75t_L stage_19 (.A(n18),
    .Y(n19));
 INVx1_ASAP7_75t_L stage_20 (.A(n19),
    .Y(n20));
 INVx1_ASAP7_75t_L stage_21 (.A(n20),
    .Y(n21));
 INVx1_ASAP7_75t_L stage_22 (.A(n21),
    .Y(n22));
 INVx1_ASAP7_75t_L stage_23 (.A(n22),
    .Y(n23));
 INVx1_ASAP7_75t_L stage_24 (.A(n23),
    .Y(n24));
 INVx1_ASAP7_75t_L stage_25 (.A(n24),
    .Y(n25));
 INVx1_ASAP7_75t_L stage_26 (.A(n25),
    .Y(n26));
 INVx1_ASAP7_75t_L stage_27 (.A(n26),
    .Y(n27));
 INVx1_ASAP7_75t_L stage_28 (.A(n27),
    .Y(n28));
 INVx1_ASAP7_75t_L stage_29 (.A(n28),
    .Y(n29));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clk),
    .D(n29),
    .QN(y));
endmodule
