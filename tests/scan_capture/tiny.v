module tiny (clk_line,
    pclk,
    scan_en,
    scan_mode,
    rst_line_n,
    presetn,
    data_in,
    scan_in,
    scan_out);
 input clk_line;
 input pclk;
 input scan_en;
 input scan_mode;
 input rst_line_n;
 input presetn;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire hi;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire d0;
 wire d2;
 wire d3;
 wire d6;
 wire n3;
 wire enable_b;
 wire clock_a;
 wire clock_a_leaf;
 wire clock_b;
 wire clock_b_inverted;
 wire clock_b_leaf;
 wire clock_c;
 wire lockup_0;
 wire lockup_1;
 wire \u_x.q[1] ;

 sg13g2_tiehi tie (.L_HI(hi));
 sg13g2_sdfrbpq_1 \u_x.f0$_DFF_PP0_  (.Q(q0), .CLK(clk_line), .D(d0), .RESET_B(rst_line_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_inv_1 i0 (.A(q0), .Y(d0));
 sg13g2_slgcp_1 \u_x.u_a_gate.u_cell  (.GATE(q0), .SCE(scan_en), .CLK(clk_line), .GCLK(clock_a));
 sg13g2_buf_1 leaf_a (.A(clock_a), .X(clock_a_leaf));
 sg13g2_sdfrbpq_1 \u_x.q[1]$_DFF_PP0_  (.Q(\u_x.q[1] ), .CLK(clock_a_leaf), .D(q2), .RESET_B(rst_line_n), .SCD(q0), .SCE(scan_en));
 sg13g2_buf_1 alias_1 (.A(\u_x.q[1] ), .X(q1));
 sg13g2_sdfrbpq_1 f2 (.Q(q2), .CLK(clock_a_leaf), .D(d2), .RESET_B(rst_line_n), .SCD(q1), .SCE(scan_en));
 sg13g2_inv_1 i2 (.A(q1), .Y(d2));
 sg13g2_and2_1 a_b (.A(q1), .B(data_in), .X(enable_b));
 sg13g2_slgcp_1 gate_b (.GATE(enable_b), .SCE(scan_en), .CLK(clk_line), .GCLK(clock_b));
 sg13g2_inv_1 leaf_b0 (.A(clock_b), .Y(clock_b_inverted));
 sg13g2_inv_1 leaf_b1 (.A(clock_b_inverted), .Y(clock_b_leaf));
 sg13g2_inv_1 i3 (.A(q3), .Y(n3));
 sg13g2_mux2_1 m3 (.A0(q3), .A1(n3), .S(enable_b), .X(d3));
 sg13g2_sdfrbpq_1 f3 (.Q(q3), .CLK(clock_b_leaf), .D(d3), .RESET_B(rst_line_n), .SCD(q2), .SCE(scan_en));
 sg13g2_dllrq_1 lockup0 (.D(q3), .GATE_N(clock_b_leaf), .RESET_B(hi), .Q(lockup_0));
 sg13g2_sdfrbpq_1 f4 (.Q(q4), .CLK(pclk), .D(q0), .RESET_B(presetn), .SCD(lockup_0), .SCE(scan_en));
 sg13g2_buf_1 out0 (.A(q4), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 f5 (.Q(q5), .CLK(clk_line), .D(data_in), .RESET_B(rst_line_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_dllrq_1 lockup1 (.D(q5), .GATE_N(clk_line), .RESET_B(hi), .Q(lockup_1));
 sg13g2_slgcp_1 gate_c (.GATE(q5), .SCE(scan_en), .CLK(pclk), .GCLK(clock_c));
 sg13g2_sdfrbpq_1 f6 (.Q(q6), .CLK(clock_c), .D(d6), .RESET_B(presetn), .SCD(lockup_1), .SCE(scan_en));
 sg13g2_inv_1 i6 (.A(q6), .Y(d6));
 sg13g2_buf_1 out1 (.A(q6), .X(scan_out[1]));
endmodule
