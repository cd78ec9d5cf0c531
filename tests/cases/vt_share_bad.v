// Ten cells, four of them SLVT, two of them banned after the kit update
module vt_share_bad (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;
 wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
 INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_L u2 (.A(n1), .Y(n2));
 NAND2x1_ASAP7_75t_L u3 (.A(n2), .B(b), .Y(n3));
 XOR2xp5_ASAP7_75t_L u4 (.A(n3), .B(b), .Y(n4));
 BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 AND2x2_ASAP7_75t_L u6 (.A(n5), .B(a), .Y(n6));
 INVx1_ASAP7_75t_SL u7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
 AO21x1_ASAP7_75t_SL u9 (.A1(n8), .A2(a), .B(b), .Y(n9));
 SDFHx1_ASAP7_75t_SL u10 (.CLK(clk), .D(n9), .SE(1'b0), .SI(1'b0), .QN(y));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
