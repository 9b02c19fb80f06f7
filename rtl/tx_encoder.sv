module tx_encoder
  import chiloe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data,
  input  logic        first,
  input  logic        parity,
  input  logic [2:0]  index,
  input  logic [3:0]  poison,
  output logic [31:0] word
);

  // generator coefficients, byte i of x^i, x^8 implied
  localparam logic [7:0][7:0] GENERATOR = 64'hFF0B_5136_EFAD_C818;

  function automatic logic [7:0] gf_scale(input logic [7:0] value, input logic [7:0] coefficient);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (coefficient[bit_index]) begin
        product = product ^ power;
      end
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [3:0][7:0][7:0] remainder;
  logic [3:0][7:0][7:0] remainder_next;
  logic [3:0][7:0]      feedback;
  logic [7:0]           poison_byte;
  logic [31:0]          word_next;

  // remainder update, or shift out at the parity offsets
  always_comb begin
    feedback = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (parity) begin
        remainder_next[lane] = {remainder[lane][6:0], 8'h00};
      end else begin
        feedback[lane] = data[8 * lane +: 8] ^ (first ? 8'h00 : remainder[lane][7]);
        remainder_next[lane][0] = gf_scale(feedback[lane], GENERATOR[0]);
        for (int i = 1; i < 8; i++) begin
          remainder_next[lane][i] = (first ? 8'h00 : remainder[lane][i - 1]) ^ gf_scale(feedback[lane], GENERATOR[i]);
        end
      end
    end
  end

  // parity out, poisoned on lanes that failed upstream
  assign poison_byte = PARITY_POISON[63 - 8 * index -: 8];

  always_comb begin
    word_next = data;
    if (parity) begin
      for (int lane = 0; lane < 4; lane++) begin
        word_next[8 * lane +: 8] = remainder[lane][7] ^ (poison[lane] ? poison_byte : 8'h00);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      word <= '0;
    end else begin
      remainder <= remainder_next;
      word <= word_next;
    end
  end

endmodule
