// The kit's latch-based clock gate. Every wrapper takes scan_en on its test enable, so the gate passes the clock
// during shift and follows its functional enable in capture: a gated register holds when its enable is low.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
