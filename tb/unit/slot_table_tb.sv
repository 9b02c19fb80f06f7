module slot_table_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        sweep_active = 1'b0;
  logic [8:0]  sweep_address = 9'd0;
  logic        phase;
  logic        a_read = 1'b0;
  logic [9:0]  a_address = '0;
  logic [31:0] a_data;
  logic        b_read = 1'b0;
  logic [9:0]  b_address = '0;
  logic [31:0] b_data;
  logic        m_read = 1'b0;
  logic [9:0]  m_address = '0;
  logic [31:0] m_data;
  logic        host_write = 1'b0;
  logic        host_read = 1'b0;
  logic [9:0]  host_address = '0;
  logic [31:0] host_write_data = '0;
  logic        host_busy;
  logic        host_read_valid;
  logic [31:0] host_read_data;

  int checks = 0;
  int failures = 0;

  slot_table dut (.*);

  always #5 clk = !clk;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %0t %s", $time, message);
      end
    end
  endtask

  // shadow of the table, updated where the write lands
  logic [31:0] shadow [1024];
  int cycle = 0;
  int landings = 0;
  bit readers_on = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // landing monitor at the macro pins
  logic a_write_cycle;
  logic b_write_cycle;
  logic [9:0] a_write_address;
  logic [9:0] b_write_address;
  logic [31:0] a_write_data;
  logic [31:0] b_write_data;

  always @(posedge clk) begin
    if (rst_n && !sweep_active) begin
      a_write_cycle = (dut.u_table_a0.enable && dut.u_table_a0.write) || (dut.u_table_a1.enable && dut.u_table_a1.write);
      b_write_cycle = (dut.u_table_b0.enable && dut.u_table_b0.write) || (dut.u_table_b1.enable && dut.u_table_b1.write);
      check(a_write_cycle == b_write_cycle, "copies written in different cycles");
      if (a_write_cycle) begin
        check(!(dut.u_table_a0.enable && dut.u_table_a1.enable), "both copy A macros enabled for one write");
        check(!(dut.u_table_b0.enable && dut.u_table_b1.enable), "both copy B macros enabled for one write");
        a_write_address = {dut.u_table_a1.enable, dut.u_table_a1.enable ? dut.u_table_a1.address : dut.u_table_a0.address};
        b_write_address = {dut.u_table_b1.enable, dut.u_table_b1.enable ? dut.u_table_b1.address : dut.u_table_b0.address};
        a_write_data = dut.u_table_a1.enable ? dut.u_table_a1.write_data : dut.u_table_a0.write_data;
        b_write_data = dut.u_table_b1.enable ? dut.u_table_b1.write_data : dut.u_table_b0.write_data;
        check(a_write_address == b_write_address, "copies written at different addresses");
        check(a_write_data == b_write_data, "copies written with different data");
        check(!a_read && !b_read && !m_read, "write landed in a cycle with a reader");
        shadow[a_write_address] <= a_write_data;
        landings++;
      end
    end
  end

  // read checks, data 3 cycles after the request and held until the next
  logic [31:0] a_expect [$];
  logic [31:0] b_expect [$];
  logic [31:0] m_expect [$];
  int a_due [$];
  int b_due [$];
  int m_due [$];
  logic [31:0] a_held = 32'd0;
  logic [31:0] b_held = 32'd0;
  logic [31:0] m_held = 32'd0;

  always @(posedge clk) begin
    if (rst_n && readers_on) begin
      if (a_read) begin
        a_expect.push_back(shadow[a_address]);
        a_due.push_back(cycle + 3);
      end
      if (b_read) begin
        b_expect.push_back(shadow[b_address]);
        b_due.push_back(cycle + 3);
      end
      if (m_read) begin
        m_expect.push_back(shadow[m_address]);
        m_due.push_back(cycle + 3);
      end
      if (a_due.size() > 0 && a_due[0] == cycle) begin
        check(a_data == a_expect[0], $sformatf("a_data %h expected %h", a_data, a_expect[0]));
        a_held = a_expect.pop_front();
        void'(a_due.pop_front());
      end else if (a_due.size() == 0 || a_due[0] > cycle) begin
        check(a_data == a_held, "a_data not held");
      end
      if (b_due.size() > 0 && b_due[0] == cycle) begin
        check(b_data == b_expect[0], $sformatf("b_data %h expected %h", b_data, b_expect[0]));
        b_held = b_expect.pop_front();
        void'(b_due.pop_front());
      end else if (b_due.size() == 0 || b_due[0] > cycle) begin
        check(b_data == b_held, "b_data not held");
      end
      if (m_due.size() > 0 && m_due[0] == cycle) begin
        check(m_data == m_expect[0], $sformatf("m_data %h expected %h", m_data, m_expect[0]));
        m_held = m_expect.pop_front();
        void'(m_due.pop_front());
      end else if (m_due.size() == 0 || m_due[0] > cycle) begin
        check(m_data == m_held, "m_data not held");
      end
    end
  end

  // Readers follow frame-like timing: each reads on its own phase for about 2,100 of
  // every 2,400 cycles, from its own start point.
  int a_start = 100;
  int b_start = 1100;
  int m_start = 1800;

  function automatic bit reading(input int start);
    int position;
    position = (cycle - start + 24000) % 2400;
    return (position >= 16) && (position < 2130);
  endfunction

  always @(negedge clk) begin
    if (readers_on) begin
      a_read = phase && reading(a_start) && ($urandom_range(0, 199) != 0);
      b_read = phase && reading(b_start) && ($urandom_range(0, 199) != 0);
      m_read = !phase && reading(m_start) && ($urandom_range(0, 199) != 0);
      a_address = 10'($urandom());
      b_address = 10'($urandom());
      m_address = 10'($urandom());
    end else begin
      a_read = 1'b0;
      b_read = 1'b0;
      m_read = 1'b0;
    end
  end

  task automatic sweep();
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      sweep_active = 1'b1;
      sweep_address = 9'(address);
    end
    @(negedge clk);
    sweep_active = 1'b0;
    for (int word = 0; word < 1024; word++) begin
      shadow[word] = 32'd0;
    end
  endtask

  task automatic host_write_word(input logic [9:0] address, input logic [31:0] value, output int wait_cycles);
    int issued;
    @(negedge clk);
    while (host_busy) begin
      @(negedge clk);
    end
    host_write = 1'b1;
    host_address = address;
    host_write_data = value;
    issued = cycle;
    @(negedge clk);
    host_write = 1'b0;
    while (host_busy) begin
      @(negedge clk);
    end
    wait_cycles = cycle - issued;
  endtask

  task automatic host_read_word(input logic [9:0] address, output logic [31:0] value);
    @(negedge clk);
    while (host_busy) begin
      @(negedge clk);
    end
    host_read = 1'b1;
    host_address = address;
    @(negedge clk);
    host_read = 1'b0;
    while (!host_read_valid) begin
      @(posedge clk);
      #1;
    end
    value = host_read_data;
  endtask

  int longest_wait = 0;
  int wait_cycles;
  logic [31:0] value;
  int landings_before;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // fill with junk, then a reset and sweep must leave zero everywhere
    for (int word = 0; word < 1024; word++) begin
      host_write_word(10'(word), $urandom() | 32'h1, wait_cycles);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    sweep();
    for (int word = 0; word < 1024; word += 7) begin
      host_read_word(10'(word), value);
      check(value == 32'd0, $sformatf("word %0d not cleared: %h", word, value));
    end

    // random traffic with frame-like readers
    readers_on = 1'b1;
    for (int count = 0; count < 3000; count++) begin
      if ($urandom_range(0, 3) == 0) begin
        host_read_word(10'($urandom()), value);
        check(value == shadow[host_address], $sformatf("host read %h expected %h", value, shadow[host_address]));
      end else begin
        host_write_word(10'($urandom()), $urandom(), wait_cycles);
        if (wait_cycles > longest_wait) begin
          longest_wait = wait_cycles;
        end
      end
    end
    check(longest_wait <= 2400, $sformatf("a write waited %0d cycles", longest_wait));

    // a pending write is dropped by a line reset
    readers_on = 1'b0;
    @(negedge clk);
    a_read = 1'b1;
    b_read = 1'b1;
    host_write = 1'b1;
    host_address = 10'd5;
    host_write_data = 32'hDEAD0005;
    @(negedge clk);
    host_write = 1'b0;
    landings_before = landings;
    rst_n = 1'b0;
    @(negedge clk);
    a_read = 1'b0;
    b_read = 1'b0;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    check(landings == landings_before, "pending write landed after a line reset");
    check(!host_busy, "host_busy set after a line reset");

    $display("slot_table_tb: %0d passed, %0d failed, longest write wait %0d cycles, %0d writes landed", checks - failures, failures, longest_wait, landings);
    if (failures != 0) begin
      $fatal(1, "slot_table_tb failed");
    end
    $finish;
  end

endmodule
