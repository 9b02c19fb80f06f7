module framer_sync_check
  import chiloe_pkg::*;
#(
  parameter bit FREE_START = 1'b0
)
(
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] port_word
);

  logic       real_first;
  logic       real_last;
  logic [3:0] real_index;
  logic       real_locked;
  logic       mutant_first;
  logic       mutant_last;
  logic [3:0] mutant_index;
  logic       mutant_locked;

  rx_framer u_real (
    .clk(clk),
    .rst_n(rst_n),
    .port_word(port_word),
    .group_first(real_first),
    .group_last(real_last),
    .group_index(real_index),
    .locked(real_locked)
  );

  rx_framer_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .port_word(port_word),
    .group_first(mutant_first),
    .group_last(mutant_last),
    .group_index(mutant_index),
    .locked(mutant_locked)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // The proof starts from reset. The cover starts from any state that the invariants allow, since from reset the
  // first frame end in verification lies some 2,400 cycles out.
  always_comb begin
    if (first && !FREE_START) assume (!rst_n);
    if (first && FREE_START) begin
      assume (u_mutant.state == u_real.state && u_mutant.sync_hit == u_real.sync_hit);
      assume (u_mutant.offset == u_real.offset && u_mutant.group == u_real.group);
      assume (u_mutant.miss_count == u_real.miss_count && u_mutant.sync_count == u_real.sync_count);
    end
  end

  // ports
  always_comb begin
    assert (mutant_first == real_first);
    assert (mutant_last == real_last);
    assert (mutant_index == real_index);
    assert (mutant_locked == real_locked);
  end

  // auxiliary invariants: the copies differ in sync_count alone, and only while searching (state 0)
  always_comb begin
    assert (u_mutant.state == u_real.state && u_mutant.sync_hit == u_real.sync_hit);
    assert (u_mutant.offset == u_real.offset && u_mutant.group == u_real.group);
    assert (u_mutant.miss_count == u_real.miss_count);
    if (u_real.state != 2'd0) assert (u_mutant.sync_count == u_real.sync_count);
  end

  // a lost verification leaves the copies' counts apart
  always_comb begin
    cover (u_real.state == 2'd0 && u_mutant.sync_count != u_real.sync_count);
  end

endmodule
