module merge_select (
  input  logic       a_in,
  input  logic [4:0] a_count,
  input  logic       a_failed,
  input  logic       b_in,
  input  logic [4:0] b_count,
  input  logic       b_failed,
  input  logic       last_b,
  output logic       choose_b
);

  // Only a_in, a_failed and b_in decide the base rule. The other inputs stay at the ports so that a rule
  // ranking the rings by corrected symbols replaces this module alone.
  assign choose_b = b_in && (!a_in || a_failed);

endmodule
