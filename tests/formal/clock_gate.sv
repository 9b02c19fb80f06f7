// the kit's latch-based gate, for the proofs
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_latch;

  always_latch begin
    if (!clk) open_latch = enable || test_enable;
  end

  assign gated_clk = clk && open_latch;

endmodule
