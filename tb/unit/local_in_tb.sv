module local_in_tb;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        rst_n = 1'b0;
  logic        line_ready = 1'b0;
  logic        sweep_active = 1'b0;
  logic [8:0]  sweep_address = 9'd0;
  logic        loc_in_valid = 1'b0;
  logic        loc_in_ready;
  logic [7:0]  loc_in_channel = 8'd0;
  logic [31:0] loc_in_data = '0;
  logic        a_frame_start = 1'b0;
  logic        a_frame_parity = 1'b0;
  logic        b_frame_start = 1'b0;
  logic        b_frame_parity = 1'b0;
  logic        a_read = 1'b0;
  logic [8:0]  a_address = 9'd0;
  logic [31:0] a_data;
  logic        b_read = 1'b0;
  logic [8:0]  b_address = 9'd0;
  logic [31:0] b_data;
  logic        underrun;
  logic [8:0]  underrun_words;

  int checks = 0;
  int failures = 0;

  local_in dut (.*);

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

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Two transmitters send frames of one counter, B's frame n starting skew cycles after A's.
  // Each reads its half in about 2,050 cycles of its frame, a fraction read_share of them.
  int skew = 0;
  int read_share = 50;
  bit traffic_on = 1'b0;
  int short_window = 0;
  int a_frame_count = 0;
  int b_frame_count = 0;
  int base = 0;

  // frames restart after each line reset, as the transmitters do
  function automatic int position(input int start);
    return ((cycle - base - start) % 2400 + 2400) % 2400;
  endfunction

  always @(negedge clk) begin
    a_frame_start = 1'b0;
    b_frame_start = 1'b0;
    a_read = 1'b0;
    b_read = 1'b0;
    if (traffic_on && rst_n) begin
      if (position(0) == 0) begin
        a_frame_count = (cycle - base) / 2400;
        a_frame_start = 1'b1;
      end
      if (position(skew) == 0) begin
        b_frame_count = (cycle - base - skew + 2400) / 2400 - 1;
        b_frame_start = 1'b1;
      end
      a_frame_parity = a_frame_count[0];
      b_frame_parity = b_frame_count[0];
      if (position(0) >= 23 && position(0) < 2071 && $urandom_range(1, 100) <= read_share) begin
        a_read = 1'b1;
        a_address = {a_frame_parity, 8'($urandom())};
      end
      if (position(skew) >= 23 && position(skew) < 2071 && $urandom_range(1, 100) <= read_share) begin
        b_read = 1'b1;
        b_address = {b_frame_parity, 8'($urandom())};
      end
    end
  end

  // window model from the frame starts
  bit a_parity = 1'b1;
  bit b_parity = 1'b1;
  bit a_parity_next;
  bit b_parity_next;
  bit model_open;
  bit model_half;
  bit model_open_next;
  bit model_half_next;
  bit model_counted = 1'b0;
  int model_count = 0;
  bit expect_ready = 1'b0;
  bit expect_underrun = 1'b0;
  int expect_words = 0;
  logic [31:0] shadow [512];
  bit both_read_last = 1'b0;
  bit line_ready_last = 1'b0;
  bit accept;
  int windows = 0;
  int underruns = 0;
  int closing_accepts = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_parity = 1'b1;
      b_parity = 1'b1;
      model_counted = 1'b0;
      expect_ready = 1'b0;
      expect_underrun = 1'b0;
    end else begin
      check(loc_in_ready == expect_ready, $sformatf("ready %0b expected %0b", loc_in_ready, expect_ready));
      check(!(loc_in_ready && both_read_last), "ready high while both ports read");
      check(!(loc_in_ready && !line_ready_last), "ready high in reset");
      check(underrun == expect_underrun, "underrun pulse");
      if (expect_underrun) begin
        check(underrun_words == 9'(expect_words), $sformatf("underrun words %0d expected %0d", underrun_words, expect_words));
        underruns++;
      end
      model_open = (a_parity == b_parity);
      model_half = !a_parity;
      accept = loc_in_valid && loc_in_ready;
      if (accept) begin
        check(model_open, "word accepted outside the window");
        shadow[{model_half, loc_in_channel}] <= loc_in_data;
        model_count++;
      end
      a_parity_next = a_frame_start ? a_frame_parity : a_parity;
      b_parity_next = b_frame_start ? b_frame_parity : b_parity;
      model_open_next = (a_parity_next == b_parity_next);
      model_half_next = !a_parity_next;
      expect_underrun = 1'b0;
      if (model_open && (!model_open_next || model_half_next != model_half)) begin
        expect_underrun = model_counted && line_ready;
        expect_words = (model_count >= 256) ? 0 : 256 - model_count;
        windows++;
        if (accept && model_count < 256 && model_counted) begin
          closing_accepts++;
        end
      end
      if (model_open_next && (!model_open || model_half_next != model_half)) begin
        model_count = 0;
        model_counted = line_ready;
      end
      expect_ready = line_ready && model_open_next && !(a_read && b_read);
      both_read_last = a_read && b_read;
      line_ready_last = line_ready;
      a_parity = a_parity_next;
      b_parity = b_parity_next;
    end
  end

  // neighbor: random channels, sometimes a window left short
  int sent_in_window = 0;
  bit neighbor_on = 1'b0;
  int neighbor_share = 75;

  always @(negedge clk) begin
    if (loc_in_valid && loc_in_ready) begin
      sent_in_window++;
    end
    if (a_frame_start) begin
      sent_in_window = 0;
    end
    loc_in_valid = neighbor_on && (short_window == 0 || sent_in_window < short_window) && ($urandom_range(1, 100) <= neighbor_share);
    loc_in_channel = 8'($urandom());
    loc_in_data = $urandom();
  end

  // read data, 3 cycles after the request
  logic [31:0] a_expect [$];
  logic [31:0] b_expect [$];
  int a_due [$];
  int b_due [$];
  int reads_checked = 0;

  always @(posedge clk) begin
    if (rst_n && line_ready) begin
      if (a_read) begin
        a_expect.push_back(shadow[a_address]);
        a_due.push_back(cycle + 3);
      end
      if (b_read) begin
        b_expect.push_back(shadow[b_address]);
        b_due.push_back(cycle + 3);
      end
      if (a_due.size() > 0 && a_due[0] == cycle) begin
        check(a_data == a_expect[0], $sformatf("a_data %h expected %h", a_data, a_expect[0]));
        void'(a_expect.pop_front());
        void'(a_due.pop_front());
        reads_checked++;
      end
      if (b_due.size() > 0 && b_due[0] == cycle) begin
        check(b_data == b_expect[0], $sformatf("b_data %h expected %h", b_data, b_expect[0]));
        void'(b_expect.pop_front());
        void'(b_due.pop_front());
        reads_checked++;
      end
    end
  end

  task automatic line_reset();
    @(negedge clk);
    rst_n = 1'b0;
    line_ready = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    base = cycle + 1;
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      sweep_active = 1'b1;
      sweep_address = 9'(address);
    end
    @(negedge clk);
    sweep_active = 1'b0;
    line_ready = 1'b1;
    for (int word = 0; word < 512; word++) begin
      shadow[word] = 32'd0;
    end
  endtask

  task automatic run_frames(input int frames);
    repeat (frames * 2400) @(negedge clk);
  endtask

  initial begin
    a_expect.delete();
    traffic_on = 1'b1;
    line_reset();
    neighbor_on = 1'b1;

    // skew 0, 1,059 each way, a short window, dense reads
    skew = 0;
    run_frames(4);
    skew = 1059;
    run_frames(4);
    short_window = 200;
    run_frames(3);
    short_window = 0;
    skew = -1059;
    read_share = 100;
    run_frames(4);
    read_share = 50;
    skew = 300;
    run_frames(4);

    // a slow neighbor leaves every window short, with words arriving up to the close
    neighbor_share = 15;
    skew = 1059;
    run_frames(12);
    neighbor_share = 75;

    // a line reset in mid-traffic, then the buffer must read back zero until written
    neighbor_on = 1'b0;
    line_reset();
    run_frames(2);
    neighbor_on = 1'b1;
    run_frames(3);

    check(closing_accepts > 0, "no short window closed with a word in its last cycle");
    $display("local_in_tb: %0d passed, %0d failed, %0d windows, %0d underrun reports, %0d reads checked", checks - failures, failures, windows, underruns, reads_checked);
    if (failures != 0) begin
      $fatal(1, "local_in_tb failed");
    end
    $finish;
  end

endmodule
