// Two of three cells in SLVT, over the cap
module slvt_bad (a,
    y);
 input a;
 output y;

 wire n1;
 wire n2;

 INVx2_ASAP7_75t_SL first (.A(a),
    .Y(n1));
 INVx2_ASAP7_75t_SL second (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L third (.A(n2),
    .Y(y));
endmodule
