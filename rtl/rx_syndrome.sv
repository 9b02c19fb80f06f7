module rx_syndrome (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [31:0]          word,
  input  logic                 group_first,
  input  logic                 group_last,
  output logic [3:0][7:0][7:0] syndromes
);

  logic [3:0][7:0][7:0] accumulator;
  logic [3:0][7:0][7:0] scaled;
  logic [3:0][7:0][7:0] next_accumulator;

  // horner step, S_j = S_j * alpha^j + r
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign scaled[lane][0] = accumulator[lane][0];

    for (genvar index = 1; index < 8; index++) begin : g_index
      gf_mul_const #(
        .EXPONENT(index)
      ) u_scale (
        .a(accumulator[lane][index]),
        .product(scaled[lane][index])
      );
    end

    for (genvar index = 0; index < 8; index++) begin : g_next
      assign next_accumulator[lane][index] = (group_first ? 8'h00 : scaled[lane][index]) ^ word[8 * lane +: 8];
    end
  end

  always_ff @(posedge clk) begin
    accumulator <= next_accumulator;
  end

  // holding register, loaded with the last word of each group
  logic holding_clk;

  clock_gate u_holding_gate (
    .clk(clk),
    .enable(group_last),
    .test_enable(scan_en),
    .gated_clk(holding_clk)
  );

  // the hold keeps D at Q between loads, since the accumulator moves every cycle
  always_ff @(posedge holding_clk) begin
    if (group_last) begin
      syndromes <= next_accumulator;
    end
  end

endmodule
