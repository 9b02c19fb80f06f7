module sg13g2_sdfrbpq_1(Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;
  reg IQ;
  always @(posedge CLK, negedge RESET_B)
    if (!RESET_B) IQ <= 1'b0;
    else IQ <= SCE ? SCD : D;
  assign Q = IQ;
endmodule
module sg13g2_dllrq_1(Q, D, GATE_N, RESET_B);
  output Q;
  input D;
  input GATE_N;
  input RESET_B;
  reg IQ;
  always @*
    if (!RESET_B) IQ = 1'b0;
    else if (!GATE_N) IQ = D;
  assign Q = IQ;
endmodule
module sg13g2_buf_1(X, A);
  output X;
  input A;
  assign X = A;
endmodule
module sg13g2_inv_1(Y, A);
  output Y;
  input A;
  assign Y = ~A;
endmodule
module sg13g2_and2_1(X, A, B);
  output X;
  input A;
  input B;
  assign X = A & B;
endmodule
module sg13g2_mux2_1(X, A0, A1, S);
  output X;
  input A0;
  input A1;
  input S;
  assign X = S ? A1 : A0;
endmodule
module sg13g2_tiehi(L_HI);
  output L_HI;
  assign L_HI = 1'b1;
endmodule
