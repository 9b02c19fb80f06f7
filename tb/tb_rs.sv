package tb_rs;

  localparam int CODE_N = 240;
  localparam int CODE_K = 232;
  localparam int CODE_PARITY = 8;
  localparam int CODE_T = 4;

  typedef logic [7:0][7:0] syndrome_t;
  typedef logic [7:0][7:0] parity_t;

  typedef struct packed {
    logic            failed;
    logic [2:0]      count;
    logic [3:0][7:0] offset;
    logic [3:0][7:0] value;
  } lane_result_t;

  byte unsigned gf_exp [512];
  byte unsigned gf_log [256];
  byte unsigned gf_product [256][256];
  byte unsigned generator [9];
  syndrome_t poison_syndromes;

  // parity poison of the reference model, XORed onto the parity bytes of a failed lane
  localparam logic [7:0] POISON_BYTE = 8'h01;

  function automatic byte unsigned gf_mul(input byte unsigned a, input byte unsigned b);
    return gf_product[a][b];
  endfunction

  function automatic byte unsigned gf_inv(input byte unsigned a);
    return gf_exp[255 - int'(gf_log[a])];
  endfunction

  function automatic byte unsigned gf_alpha(input int power);
    int reduced;
    reduced = power % 255;
    if (reduced < 0) reduced += 255;
    return gf_exp[reduced];
  endfunction

  function automatic void rs_init();
    int value;
    byte unsigned product [9];

    // field tables, x^8+x^4+x^3+x^2+1
    value = 1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = byte'(value);
      gf_log[value] = byte'(power);
      value = value << 1;
      if (value & 'h100) value = value ^ 'h11D;
    end
    for (int power = 255; power < 512; power++) gf_exp[power] = gf_exp[power - 255];
    gf_log[0] = 0;
    for (int a = 0; a < 256; a++) begin
      for (int b = 0; b < 256; b++) begin
        if (a == 0 || b == 0) gf_product[a][b] = 0;
        else gf_product[a][b] = gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
      end
    end

    // generator with roots alpha^0 to alpha^7, lowest order first
    for (int i = 0; i < 9; i++) generator[i] = 0;
    generator[0] = 1;
    for (int root = 0; root < CODE_PARITY; root++) begin
      for (int i = 0; i < 9; i++) product[i] = 0;
      for (int i = 0; i <= root; i++) begin
        product[i] ^= gf_mul(generator[i], gf_exp[root]);
        product[i + 1] ^= generator[i];
      end
      for (int i = 0; i < 9; i++) generator[i] = product[i];
    end

    poison_syndromes = '0;
    for (int offset = 0; offset < CODE_N; offset++) begin
      poison_syndromes = syndrome_step(poison_syndromes, offset >= CODE_K ? POISON_BYTE : 8'h00);
    end
  endfunction

  // systematic encoder, parity byte 0 is the highest-order remainder coefficient
  function automatic parity_t parity_step(input parity_t register_in, input byte unsigned data);
    parity_t register_out;
    byte unsigned feedback;
    feedback = data ^ register_in[0];
    for (int i = 0; i < CODE_PARITY - 1; i++) begin
      register_out[i] = register_in[i + 1] ^ gf_mul(feedback, generator[CODE_PARITY - 1 - i]);
    end
    register_out[CODE_PARITY - 1] = gf_mul(feedback, generator[0]);
    return register_out;
  endfunction

  // Horner step over the codeword, first byte is the coefficient of x^239
  function automatic syndrome_t syndrome_step(input syndrome_t syndrome_in, input byte unsigned data);
    syndrome_t syndrome_out;
    for (int j = 0; j < CODE_PARITY; j++) begin
      syndrome_out[j] = gf_mul(syndrome_in[j], gf_exp[j]) ^ data;
    end
    return syndrome_out;
  endfunction

  function automatic byte unsigned poly_eval(input byte unsigned coefficient [9], input int degree, input byte unsigned x);
    byte unsigned result;
    result = 0;
    for (int i = degree; i >= 0; i--) result = gf_mul(result, x) ^ coefficient[i];
    return result;
  endfunction

  // bounded-distance decoder: Berlekamp-Massey, root search over the 240 valid positions, Forney
  function automatic lane_result_t rs_decode(input syndrome_t syndrome);
    lane_result_t result;
    byte unsigned locator [9];
    byte unsigned previous [9];
    byte unsigned updated [9];
    byte unsigned evaluator [9];
    byte unsigned derivative [9];
    byte unsigned discrepancy;
    byte unsigned previous_discrepancy;
    byte unsigned scale;
    byte unsigned x_inverse;
    byte unsigned numerator;
    byte unsigned denominator;
    int length;
    int shift;
    int roots;
    int exponent;

    result = '0;
    if (syndrome == '0) return result;

    for (int i = 0; i < 9; i++) begin
      locator[i] = 0;
      previous[i] = 0;
    end
    locator[0] = 1;
    previous[0] = 1;
    length = 0;
    shift = 1;
    previous_discrepancy = 1;

    for (int step = 0; step < CODE_PARITY; step++) begin
      discrepancy = syndrome[step];
      for (int i = 1; i <= length; i++) discrepancy ^= gf_mul(locator[i], syndrome[step - i]);
      if (discrepancy == 0) begin
        shift++;
      end else begin
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy));
        updated = locator;
        for (int i = 0; i + shift < 9; i++) updated[i + shift] ^= gf_mul(scale, previous[i]);
        if (2 * length <= step) begin
          previous = locator;
          length = step + 1 - length;
          previous_discrepancy = discrepancy;
          shift = 1;
        end else begin
          shift++;
        end
        locator = updated;
      end
    end

    if (length > CODE_T) begin
      result.failed = 1'b1;
      return result;
    end

    roots = 0;
    for (int offset = 0; offset < CODE_N; offset++) begin
      exponent = CODE_N - 1 - offset;
      if (poly_eval(locator, length, gf_alpha(-exponent)) == 0) begin
        if (roots < CODE_T) result.offset[roots] = 8'(offset);
        roots++;
      end
    end
    if (roots != length) begin
      result = '0;
      result.failed = 1'b1;
      return result;
    end

    // omega = S(x) lambda(x) mod x^8, values for first root alpha^0
    for (int i = 0; i < 9; i++) begin
      evaluator[i] = 0;
      derivative[i] = 0;
    end
    for (int i = 0; i < CODE_PARITY; i++) begin
      for (int j = 0; j <= length && i + j < CODE_PARITY; j++) begin
        evaluator[i + j] ^= gf_mul(syndrome[i], locator[j]);
      end
    end
    for (int i = 1; i <= length; i += 2) derivative[i - 1] = locator[i];

    for (int k = 0; k < length; k++) begin
      exponent = CODE_N - 1 - int'(result.offset[k]);
      x_inverse = gf_alpha(-exponent);
      numerator = gf_mul(gf_alpha(exponent), poly_eval(evaluator, CODE_PARITY - 1, x_inverse));
      denominator = poly_eval(derivative, 8, x_inverse);
      if (denominator == 0 || numerator == 0) begin
        result = '0;
        result.failed = 1'b1;
        return result;
      end
      result.value[k] = gf_mul(numerator, gf_inv(denominator));
    end
    result.count = 3'(length);
    return result;
  endfunction

endpackage
