module rx_lane_corrector (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            load,
  input  logic            lane_fail,
  input  logic [4:0][7:0] lambda,
  input  logic [3:0][7:0] omega,
  output logic [7:0]      mask
);

  // one offset per cycle, in the order the words are read back
  logic            correcting;
  logic [4:0][7:0] locator_term;
  logic [3:0][7:0] evaluator_term;
  logic [4:1][7:0] locator_step;
  logic [3:1][7:0] evaluator_step;

  for (genvar power = 1; power < 5; power++) begin : g_locator
    gf_mul_const #(
      .EXPONENT(power)
    ) u_step (
      .a(locator_term[power]),
      .product(locator_step[power])
    );
  end

  for (genvar power = 1; power < 4; power++) begin : g_evaluator
    gf_mul_const #(
      .EXPONENT(power)
    ) u_step (
      .a(evaluator_term[power]),
      .product(evaluator_step[power])
    );
  end

  // A zero term steps to zero, so the terms of a lane without errors hold until the
  // next load and their clock can stop.
  logic stepping;
  logic term_clk;

  assign stepping = (locator_term[4:1] != '0) || (evaluator_term[3:1] != '0);

  clock_gate u_term_gate (
    .clk(clk),
    .enable(load || stepping),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (load) begin
      locator_term <= lambda;
      evaluator_term <= omega;
    end else begin
      locator_term[4:1] <= locator_step;
      evaluator_term[3:1] <= evaluator_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correcting <= 1'b0;
    end else if (load) begin
      correcting <= !lane_fail;
    end
  end

  // root test and forney, error value omega(x) / lambda_odd(x)
  logic [7:0] locator_value;
  logic [7:0] odd_value;
  logic [7:0] evaluator_value;
  logic [7:0] odd_inverse;

  assign locator_value = locator_term[0] ^ locator_term[1] ^ locator_term[2] ^ locator_term[3] ^ locator_term[4];
  assign odd_value = locator_term[1] ^ locator_term[3];
  assign evaluator_value = evaluator_term[0] ^ evaluator_term[1] ^ evaluator_term[2] ^ evaluator_term[3];

  gf_inverse u_inverse (
    .a(odd_value),
    .inverse(odd_inverse)
  );

  logic       root_next;
  logic       root;
  logic [7:0] root_inverse;
  logic [7:0] root_evaluator;
  logic [7:0] error_value;
  logic       result_clk;

  assign root_next = correcting && (locator_value == 8'h00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root <= 1'b0;
    end else begin
      root <= root_next;
    end
  end

  // error value operands and mask, clocked only around a root
  clock_gate u_result_gate (
    .clk(clk),
    .enable(root_next || root || (mask != 8'h00)),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // the operands load only for a root, the one case in which the mask takes their product
  always_ff @(posedge result_clk) begin
    if (root_next) begin
      root_inverse <= odd_inverse;
      root_evaluator <= evaluator_value;
    end
  end

  gf_mul u_error_value (
    .a(root_evaluator),
    .b(root_inverse),
    .product(error_value)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= root ? error_value : 8'h00;
    end
  end

endmodule
