module line_init
  import chiloe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_active,
  output logic [8:0] sweep_address,
  output logic       line_ready
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_address <= 9'd0;
      line_ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'(SWEEP_CYCLES - 1)) begin
        sweep_active <= 1'b0;
        line_ready <= 1'b1;
      end
    end else if (!line_ready) begin
      sweep_active <= 1'b1;
    end
  end

endmodule
