module gf_inverse (
  input  logic [7:0] a,
  output logic [7:0] inverse
);

  // the inverse is taken in the tower field GF((2^4)^2), y^2 + y + 12 over
  // x^4 + x + 1, because that is far smaller than a 256-entry table. the two
  // basis maps send alpha to 0x20, a root of x^8+x^4+x^3+x^2+1 in that field.
  localparam logic [63:0] TO_TOWER = {8'h1A, 8'h4D, 8'hCE, 8'h35, 8'h2A, 8'h45, 8'h20, 8'h01};
  localparam logic [63:0] FROM_TOWER = {8'h2F, 8'h9C, 8'h02, 8'h8A, 8'h44, 8'h99, 8'h4E, 8'h01};
  localparam logic [3:0] NORM_FACTOR = 4'd12;

  function automatic logic [7:0] change_basis(input logic [7:0] value, input logic [63:0] matrix);
    logic [7:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result = result ^ ({8{value[bit_index]}} & matrix[8 * bit_index +: 8]);
    end
    return result;
  endfunction

  function automatic logic [3:0] nibble_mul(input logic [3:0] x, input logic [3:0] y);
    logic [6:0] wide;
    wide = '0;
    for (int i = 0; i < 4; i++) begin
      wide = wide ^ ({7{x[i]}} & (7'(y) << i));
    end
    for (int i = 6; i >= 4; i--) begin
      wide = wide ^ ({7{wide[i]}} & (7'b0010011 << (i - 4)));
    end
    return wide[3:0];
  endfunction

  function automatic logic [3:0] nibble_inverse(input logic [3:0] x);
    case (x)
      4'd1: return 4'd1;
      4'd2: return 4'd9;
      4'd3: return 4'd14;
      4'd4: return 4'd13;
      4'd5: return 4'd11;
      4'd6: return 4'd7;
      4'd7: return 4'd6;
      4'd8: return 4'd15;
      4'd9: return 4'd2;
      4'd10: return 4'd12;
      4'd11: return 4'd5;
      4'd12: return 4'd10;
      4'd13: return 4'd4;
      4'd14: return 4'd3;
      4'd15: return 4'd8;
      default: return 4'd0;
    endcase
  endfunction

  logic [7:0] tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;

  assign tower = change_basis(a, TO_TOWER);
  assign high = tower[7:4];
  assign low = tower[3:0];

  assign norm = nibble_mul(nibble_mul(high, high), NORM_FACTOR) ^ nibble_mul(high, low) ^ nibble_mul(low, low);
  assign norm_inverse = nibble_inverse(norm);

  assign inverse = change_basis({nibble_mul(high, norm_inverse), nibble_mul(high ^ low, norm_inverse)}, FROM_TOWER);

endmodule
