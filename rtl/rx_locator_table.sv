module rx_locator_table
  import chiloe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [KES_PER_RING-1:0]                table_write,
  input  logic [KES_PER_RING-1:0][1:0]           table_lane,
  input  logic [KES_PER_RING-1:0][4:0][7:0]      table_lambda,
  input  logic [KES_PER_RING-1:0][3:0][7:0]      table_omega,
  input  logic [KES_PER_RING-1:0]                status_valid,
  input  logic [KES_PER_RING-1:0][1:0]           status_lane,
  input  logic [KES_PER_RING-1:0]                status_fail,
  input  logic [KES_PER_RING-1:0][2:0]           status_count,
  output logic [3:0][4:0][7:0]                   lambda,
  output logic [3:0][3:0][7:0]                   omega,
  output logic [3:0]                             lane_fail,
  output logic [3:0][2:0]                        lane_count
);

  // lane status, clocked only when a search ends
  logic status_clk;

  clock_gate u_status_gate (
    .clk(clk),
    .enable(|status_valid),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  // lane k is always served by slice k mod KES_PER_RING
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int SLICE = lane % KES_PER_RING;

    logic            write;
    logic            lane_clk;
    logic [4:0][7:0] stored_lambda;
    logic [3:0][7:0] stored_omega;
    logic            fail;
    logic [2:0]      count;

    assign write = table_write[SLICE] && (table_lane[SLICE] == 2'(lane));

    clock_gate u_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored_lambda <= table_lambda[SLICE];
      stored_omega <= table_omega[SLICE];
    end

    always_ff @(posedge status_clk or negedge rst_n) begin
      if (!rst_n) begin
        fail <= 1'b0;
        count <= '0;
      end else if (status_valid[SLICE] && (status_lane[SLICE] == 2'(lane))) begin
        fail <= status_fail[SLICE];
        count <= status_fail[SLICE] ? 3'd0 : status_count[SLICE];
      end
    end

    assign lambda[lane] = stored_lambda;
    assign omega[lane] = stored_omega;
    assign lane_fail[lane] = fail;
    assign lane_count[lane] = count;
  end

endmodule
