module pick(a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire _1_;
  wire _2_;
  sg13g2_and2_1 _3_ (.A(a), .B(b), .X(_1_));
  sg13g2_nor2b_1 _4_ (.A(a), .B_N(c), .Y(_2_));
  sg13g2_or2_1 _5_ (.A(_1_), .B(_2_), .X(y));
endmodule

module top(clk, rst_n, scan_en, scan_in, d0, d1, d2, d3, q, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input d0, d1, d2, d3;
  output q;
  output scan_out;
  wire _11_;
  wire _12_;
  wire _13_;
  wire r1;
  sg13g2_xor2_1 _21_ (.A(d1), .B(d0), .X(_11_));
  sg13g2_or2_1 _22_ (.A(d3), .B(d2), .X(_12_));
  pick u_pick (.a(_11_), .b(_12_), .c(r1), .y(_13_));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(_13_), .Q(r1));
  sg13g2_nand2_1 _23_ (.A(d0), .B(r1), .Y(q));
  sg13g2_tielo _24_ (.L_LO(scan_out));
endmodule
