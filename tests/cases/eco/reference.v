module pick(a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  sg13g2_and2_1 u_and (.A(a), .B(b), .X(y));
endmodule

module top(clk, rst_n, scan_en, scan_in, d0, d1, d2, d3, q, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  input d0, d1, d2, d3;
  output q;
  output scan_out;
  wire n1;
  wire n2;
  wire sel;
  wire r1;
  sg13g2_xor2_1 u_x1 (.A(d0), .B(d1), .X(n1));
  sg13g2_or2_1 u_o1 (.A(d2), .B(d3), .X(n2));
  pick u_pick (.a(n1), .b(n2), .c(r1), .y(sel));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(sel), .Q(r1));
  sg13g2_nand2_1 u_out (.A(r1), .B(d0), .Y(q));
  sg13g2_tielo u_tie (.L_LO(scan_out));
endmodule
