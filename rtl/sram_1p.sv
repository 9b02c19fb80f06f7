module sram_1p (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(~write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // the read data arrives late in the cycle, so it is registered at the pin edge with no logic ahead
  logic read_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_q <= enable && !write;
  end

  // The macro's output changes on a read alone, so the register loads only in the cycle after a read.
  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_q),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

endmodule
