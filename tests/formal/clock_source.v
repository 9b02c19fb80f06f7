// Clock for the proofs, toggling in every solver step. A clock left as a free input in multiclock mode can stall,
// and an induction trace can then hold any state for its whole depth. Written in Verilog, because only the Verilog
// reader takes the gclk attribute.
module clock_source (
  output reg clk
);

  (* gclk *) wire global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) clk <= !clk;

endmodule
