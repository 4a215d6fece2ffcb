// Two chains of three flops; the middle flop of chain 1 has its scan enable tied low
module scan_bad (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire head0;
 wire head1;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q11;
 wire q12;
 wire tied;

 BUFx2_ASAP7_75t_L scan_in_0_buffer (.A(scan_in[0]),
    .Y(head0));
 SDFHx1_ASAP7_75t_L \f0[0]  (.CLK(clk),
    .D(data),
    .QN(q00),
    .SE(scan_en),
    .SI(head0));
 SDFHx1_ASAP7_75t_L \f0[1]  (.CLK(clk),
    .D(q00),
    .QN(q01),
    .SE(scan_en),
    .SI(q00));
 SDFHx1_ASAP7_75t_L \f0[2]  (.CLK(clk),
    .D(q01),
    .QN(q02),
    .SE(scan_en),
    .SI(q01));
 BUFx2_ASAP7_75t_L scan_out_0_buffer (.A(q02),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L scan_in_1_buffer (.A(scan_in[1]),
    .Y(head1));
 TIELOx1_ASAP7_75t_L tie (.L(tied));
 SDFHx1_ASAP7_75t_L \f1[0]  (.CLK(clk),
    .D(data),
    .QN(q10),
    .SE(scan_en),
    .SI(head1));
 SDFHx1_ASAP7_75t_L \f1[1]  (.CLK(clk),
    .D(data),
    .QN(q11),
    .SE(tied),
    .SI(q10));
 SDFHx1_ASAP7_75t_L \f1[2]  (.CLK(clk),
    .D(q11),
    .QN(q12),
    .SE(scan_en),
    .SI(q11));
 BUFx2_ASAP7_75t_L scan_out_1_buffer (.A(q12),
    .Y(scan_out[1]));
endmodule
