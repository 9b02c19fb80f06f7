package tx_code_pkg;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ power;
      end
      power = gf_times_alpha(power);
    end
    return product;
  endfunction

  // S_j = c(alpha^j), offset 0 is the highest-order coefficient
  function automatic logic [63:0] syndromes(input logic [7:0] codeword [240]);
    logic [63:0] result;
    logic [7:0] root;
    logic [7:0] value;
    root = 8'h01;
    result = '0;
    for (int j = 0; j < 8; j++) begin
      value = 8'h00;
      for (int o = 0; o < 240; o++) begin
        value = gf_mul(value, root) ^ codeword[o];
      end
      result[8 * j +: 8] = value;
      root = gf_times_alpha(root);
    end
    return result;
  endfunction

  // syndromes of one lane of a 240-word group, with the poison pattern removed first if asked
  function automatic logic [63:0] lane_syndromes(input logic [31:0] group_words [240], input int lane, input bit remove_poison, input logic [63:0] pattern);
    logic [7:0] codeword [240];
    for (int o = 0; o < 240; o++) begin
      codeword[o] = group_words[o][8 * lane +: 8];
    end
    if (remove_poison) begin
      for (int j = 0; j < 8; j++) begin
        codeword[232 + j] = codeword[232 + j] ^ pattern[63 - 8 * j -: 8];
      end
    end
    return syndromes(codeword);
  endfunction

endpackage
