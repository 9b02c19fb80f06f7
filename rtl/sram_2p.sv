module sram_2p #(
  parameter bit A_READS = 1'b1,
  parameter bit B_READS = 1'b1
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(a_enable),
    .A_WEN(a_write),
    .A_REN(~a_write),
    .A_ADDR(a_address),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_enable),
    .B_WEN(b_write),
    .B_REN(~b_write),
    .B_ADDR(b_address),
    .B_DIN(b_write_data),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // read data registered at the pin edge, as in sram_1p
  // The macro's output changes on a read alone, so each register loads only in the cycle after a read.
  if (A_READS) begin : g_a_read
    logic read_q;
    logic read_clk;

    always_ff @(posedge clk) begin
      read_q <= a_enable && !a_write;
    end

    clock_gate u_read_gate (
      .clk(clk),
      .enable(read_q),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      a_read_data <= a_dout;
    end
  end else begin : g_a_write_only
    assign a_read_data = '0;
  end

  if (B_READS) begin : g_b_read
    logic read_q;
    logic read_clk;

    always_ff @(posedge clk) begin
      read_q <= b_enable && !b_write;
    end

    clock_gate u_read_gate (
      .clk(clk),
      .enable(read_q),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      b_read_data <= b_dout;
    end
  end else begin : g_b_write_only
    assign b_read_data = '0;
  end

endmodule
