module rx_solver
  import chiloe_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0][7:0][7:0] syndromes,
  input  logic                 solver_run,
  input  logic [2:0]           slot,
  input  logic [3:0]           phase,
  output logic                 table_write,
  output logic [1:0]           table_lane,
  output logic [4:0][7:0]      table_lambda,
  output logic [3:0][7:0]      table_omega,
  output logic                 status_valid,
  output logic [1:0]           status_lane,
  output logic                 status_fail,
  output logic [2:0]           status_count
);

  // lane of this slot
  logic [4:0] lane_number;
  logic       active;
  logic [1:0] lane;
  logic [2:0] next_index;

  assign lane_number = 5'(SLICE) + 5'(KES_PER_RING) * 5'(slot);
  assign active = solver_run && (lane_number < 5'd4);
  assign lane = lane_number[1:0];
  assign next_index = 3'(phase + 4'd1);

  // key equation
  logic [4:0][7:0] lambda;
  logic [3:0]      length;
  logic [3:0][7:0] omega;

  rx_key_solver u_key_solver (
    .clk(clk),
    .scan_en(scan_en),
    .active(active),
    .phase(phase),
    .first_syndrome(syndromes[lane][0]),
    .next_syndrome(syndromes[lane][next_index]),
    .lambda(lambda),
    .length(length),
    .omega(omega)
  );

  // offset o is tested at x = alpha^(o+16), the inverse of its locator
  // alpha^(239-o), so both polynomials leave scaled for offset 0.
  logic [4:0][7:0] lambda_scaled;
  logic [3:0][7:0] omega_scaled;

  assign lambda_scaled[0] = lambda[0];
  assign omega_scaled[0] = omega[0];

  for (genvar power = 1; power < 5; power++) begin : g_lambda_scale
    gf_mul_const #(
      .EXPONENT(16 * power)
    ) u_scale (
      .a(lambda[power]),
      .product(lambda_scaled[power])
    );
  end

  for (genvar power = 1; power < 4; power++) begin : g_omega_scale
    gf_mul_const #(
      .EXPONENT(16 * power)
    ) u_scale (
      .a(omega[power]),
      .product(omega_scaled[power])
    );
  end

  assign table_write = active && (phase == 4'd11);
  assign table_lane = lane;
  assign table_lambda = lambda_scaled;
  assign table_omega = omega_scaled;

  // root search over the 240 offsets
  rx_root_search u_root_search (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(active && (phase == 4'd8)),
    .lambda(lambda_scaled),
    .length(length),
    .lane(lane),
    .status_valid(status_valid),
    .status_lane(status_lane),
    .status_fail(status_fail),
    .status_count(status_count)
  );

endmodule
