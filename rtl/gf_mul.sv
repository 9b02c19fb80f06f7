module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // b is expanded to b alpha^i first, so a late operand a meets only an AND
  // and an eight-input XOR tree
  logic [7:0] expanded [8];

  assign expanded[0] = b;

  for (genvar i = 1; i < 8; i++) begin : g_expand
    assign expanded[i] = {expanded[i - 1][6:0], 1'b0} ^ (expanded[i - 1][7] ? 8'h1D : 8'h00);
  end

  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{a[i]}} & expanded[i]);
    end
  end

endmodule
