module pick(a, b, c, d, y);
  input a;
  input b;
  input c;
  input d;
  output y;
  wire _1_;
  sg13g2_and2_1 _2_ (.A(a), .B(b), .X(_1_));
  sg13g2_or2_1 _3_ (.A(_1_), .B(d), .X(y));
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
  wire _14_;
  wire _15_;
  wire r1;
  wire seen;
  sg13g2_xor2_1 _21_ (.A(d1), .B(d0), .X(_11_));
  sg13g2_or2_1 _22_ (.A(d3), .B(d2), .X(_12_));
  sg13g2_and2_1 _25_ (.A(_11_), .B(d3), .X(_14_));
  sg13g2_or2_1 _26_ (.A(seen), .B(_14_), .X(_15_));
  sg13g2_dfrbpq_1 \seen$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(_15_), .Q(seen));
  pick u_pick (.a(_11_), .b(_12_), .c(r1), .d(seen), .y(_13_));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(_13_), .Q(r1));
  sg13g2_nand2_1 _23_ (.A(d0), .B(r1), .Y(q));
  sg13g2_tielo _24_ (.L_LO(scan_out));
endmodule
