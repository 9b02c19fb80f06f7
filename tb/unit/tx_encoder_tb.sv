module tx_encoder_tb;
  import chiloe_pkg::*;
  import tx_code_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] data = '0;
  logic        first = 1'b0;
  logic        parity = 1'b0;
  logic [2:0]  index = 3'd0;
  logic [3:0]  poison = 4'd0;
  logic [31:0] word;

  int checks = 0;
  int failures = 0;

  tx_encoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .data(data),
    .first(first),
    .parity(parity),
    .index(index),
    .poison(poison),
    .word(word)
  );

  always #5 clk = !clk;

  logic [31:0] sent [240];
  logic [63:0] result;

  // one group; start_offset > 0 leaves the previous group cut short
  task automatic send_group(input int start_offset, input logic [3:0] fail, input bit check);
    logic [31:0] collected [240];
    for (int o = start_offset; o < 240; o++) begin
      @(negedge clk);
      data = $urandom();
      first = (o == 0);
      parity = (o >= 232);
      index = 3'(o);
      poison = fail;
      @(posedge clk);
      #1;
      collected[o] = word;
    end
    if (!check) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      result = lane_syndromes(collected, lane, fail[lane], PARITY_POISON);
      checks++;
      if (result != 64'd0) begin
        failures++;
        $display("FAIL lane %0d fail %0b syndromes %h", lane, fail[lane], result);
      end
      if (fail[lane]) begin
        result = lane_syndromes(collected, lane, 1'b0, PARITY_POISON);
        checks++;
        if (result == 64'd0) begin
          failures++;
          $display("FAIL poisoned lane %0d has zero syndromes", lane);
        end
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // back to back groups, random poison
    for (int group_count = 0; group_count < 40; group_count++) begin
      send_group(0, 4'($urandom_range(0, 15)), 1'b1);
    end

    // a group cut after 100 words, then a full one
    send_group(140, 4'd0, 1'b0);
    send_group(0, 4'd0, 1'b1);
    send_group(10, 4'd0, 1'b0);
    send_group(0, 4'b1010, 1'b1);

    $display("tx_encoder_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tx_encoder_tb failed");
    end
    $finish;
  end

endmodule
