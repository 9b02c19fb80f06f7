module gf_mul_const #(
  parameter int EXPONENT = 1
) (
  input  logic [7:0] a,
  output logic [7:0] product
);

  // image of each basis bit under multiplication by alpha^EXPONENT
  function automatic logic [63:0] build_matrix();
    logic [63:0] matrix;
    logic [7:0] value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = 8'h01 << bit_index;
      for (int step = 0; step < EXPONENT % 255; step++) begin
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
      end
      matrix[8 * bit_index +: 8] = value;
    end
    return matrix;
  endfunction

  localparam logic [63:0] MATRIX = build_matrix();

  always_comb begin
    product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ ({8{a[bit_index]}} & MATRIX[8 * bit_index +: 8]);
    end
  end

endmodule
