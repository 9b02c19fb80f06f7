module rx_key_solver (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            active,
  input  logic [3:0]      phase,
  input  logic [7:0]      first_syndrome,
  input  logic [7:0]      next_syndrome,
  output logic [4:0][7:0] lambda,
  output logic [3:0]      length,
  output logic [3:0][7:0] omega
);

  // phase 0 runs iteration 0 in closed form, 1 to 7 iterate, 8 to 11 give omega
  logic            load;
  logic            iterate;

  assign load = active && (phase == 4'd0);
  assign iterate = active && (phase >= 4'd1) && (phase <= 4'd7);

  // the length change of iteration r is only registered, and previous, gamma
  // and length are selected at the start of iteration r+1. this keeps the
  // zero test of the discrepancy off the path into the lambda registers.
  // length is therefore final in phase 8 alone.
  logic [3:0][7:0] lambda_before;
  logic [2:0][7:0] previous_base;
  logic [7:0]      gamma_base;
  logic [7:0]      discrepancy_before;
  logic [3:0]      length_base;
  logic            change_pending;
  logic [3:0][7:0] previous;
  logic [7:0]      gamma;

  always_comb begin
    if (change_pending) begin
      previous = lambda_before;
      gamma = discrepancy_before;
      length = phase - length_base;
    end else begin
      previous = {previous_base, 8'h00};
      gamma = gamma_base;
      length = length_base;
    end
  end

  // discrepancy, and omega once lambda is final
  logic [4:0][7:0] window;
  logic [4:0][7:0] products;
  logic [7:0]      discrepancy;

  for (genvar index = 0; index < 5; index++) begin : g_discrepancy
    gf_mul u_product (
      .a(window[index]),
      .b(lambda[index]),
      .product(products[index])
    );
  end

  assign discrepancy = products[0] ^ products[1] ^ products[2] ^ products[3] ^ products[4];

  // lambda = gamma lambda + discrepancy x previous
  logic [4:0][7:0] scaled_lambda;
  logic [4:0][7:0] scaled_previous;
  logic            length_change;

  for (genvar index = 0; index < 5; index++) begin : g_update
    gf_mul u_gamma (
      .a(gamma),
      .b(lambda[index]),
      .product(scaled_lambda[index])
    );
  end

  assign scaled_previous[0] = '0;

  for (genvar index = 1; index < 5; index++) begin : g_previous
    gf_mul u_discrepancy (
      .a(discrepancy),
      .b(previous[index - 1]),
      .product(scaled_previous[index])
    );
  end

  assign length_change = (discrepancy != 8'h00) && ({length, 1'b0} <= 5'(phase));

  // iteration registers, clocked in phases 0 to 7 of a lane slot
  logic update_clk;

  clock_gate u_update_gate (
    .clk(clk),
    .enable(load || iterate),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (load) begin
      lambda <= {24'h000000, first_syndrome, 8'h01};
      lambda_before <= 32'h00000001;
      previous_base <= 24'h000001;
      gamma_base <= 8'h01;
      discrepancy_before <= first_syndrome;
      length_base <= 4'd0;
      change_pending <= (first_syndrome != 8'h00);
    end else if (iterate) begin
      for (int index = 0; index < 5; index++) begin
        lambda[index] <= scaled_lambda[index] ^ scaled_previous[index];
      end
      lambda_before <= lambda[3:0];
      previous_base <= previous[2:0];
      gamma_base <= gamma;
      discrepancy_before <= discrepancy;
      length_base <= length;
      change_pending <= length_change;
    end
  end

  // Syndrome window, S_r first. Phase 0 fills the window again and omega is taken in
  // phase 11, so the window and omega_low hold outside the lane slots.
  logic [2:0][7:0] omega_low;
  logic            window_clk;

  clock_gate u_window_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (active) begin
      window[0] <= next_syndrome;
      if (phase == 4'd0) begin
        window[4:1] <= {24'h000000, first_syndrome};
      end else if (phase == 4'd7) begin
        window[4:1] <= '0;
      end else begin
        window[4:1] <= window[3:0];
      end
      omega_low <= {discrepancy, omega_low[2:1]};
    end
  end

  assign omega = {discrepancy, omega_low};

endmodule
