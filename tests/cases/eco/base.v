module top (clk,
    rst_n,
    scan_en,
    scan_in,
    d0,
    d1,
    d2,
    d3,
    q,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input d0;
 input d1;
 input d2;
 input d3;
 output q;
 output scan_out;

 wire n1;
 wire n2;
 wire sel;
 wire r1;
 wire net5;
 wire clknet_0_clk;
 wire scan_enable_tree_0_net;

 sg13g2_antennanp ANTENNA_1 (.A(d0));
 sg13g2_fill_1 FILLER_0_0 ();
 sg13g2_xor2_1 u_x1 (.X(n1),
    .A(d0),
    .B(d1));
 sg13g2_or2_1 u_o1 (.X(n2),
    .A(d2),
    .B(d3));
 sg13g2_and2_1 \u_pick.u_and  (.X(sel),
    .A(n1),
    .B(n2));
 sg13g2_buf_2 rebuffer1 (.X(net5),
    .A(sel));
 sg13g2_buf_8 clkbuf_0_clk (.X(clknet_0_clk),
    .A(clk));
 sg13g2_buf_4 scan_enable_tree_0 (.X(scan_enable_tree_0_net),
    .A(scan_en));
 sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.Q(r1),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(net5),
    .SCE(scan_enable_tree_0_net));
 sg13g2_nand2_1 u_out (.Y(q),
    .A(r1),
    .B(d0));
 sg13g2_buf_1 scan_out_buf (.X(scan_out),
    .A(r1));
endmodule
