module mailbox_tx_tb;
  import chiloe_pkg::*;

  // A message counts as sent on a ring when the port carries its whole window in the armed frame.
  // STATUS bit 8 must clear within four frames of the arm, unless a counter stepped back meanwhile.
  localparam int RESOLVE_LIMIT = 4 * FRAME_WORDS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic line_ready = 1'b0;
  logic table_phase = 1'b0;

  always #5 clk = !clk;

  int checks = 0;
  int failures = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 40) begin
        $display("FAIL %0t %s", $time, message);
      end
    end
  endtask

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    table_phase <= rst_n && !table_phase;
  end

  // receive streams
  logic        locked [2];
  logic        cor_valid [2];
  logic [11:0] cor_word [2];
  logic [15:0] cor_frame [2];
  logic [31:0] cor_data [2];

  // transmitters
  logic        forwarding [2];
  logic        frame_start [2];
  logic [15:0] frame [2];
  logic        offset_write = 1'b0;
  logic [11:0] offset_write_data = 12'd0;
  logic [3:0]  mbx_index [2];
  logic [31:0] mbx_data [2];
  logic        tx_sent [2];
  logic        tx_sending [2];
  logic [31:0] tx_data [2];

  // mailbox registers
  logic [7:0]  mbx_base = 8'd0;
  logic [4:0]  mbx_length = 5'd0;
  logic        write = 1'b0;
  logic [3:0]  write_index = 4'd0;
  logic [31:0] write_data = '0;
  logic        arm = 1'b0;
  logic        mbx_armed;
  logic [15:0] mbx_frame;
  logic        mbx_sent;

  // both transmitters follow transmitter A's offset register, as in the top
  logic [11:0] offset [2];

  for (genvar r = 0; r < 2; r++) begin : g_tx
    ring_tx #(.OFFSET_NEGATE(r == 1)) u_tx (
      .clk(clk),
      .scan_en(1'b0),
      .rst_n(rst_n),
      .line_ready(line_ready),
      .locked(locked[r]),
      .cor_valid(cor_valid[r]),
      .cor_word(cor_word[r]),
      .cor_frame(cor_frame[r]),
      .cor_data(cor_data[r]),
      .cor_lane_fail(4'd0),
      .peer_forwarding(forwarding[1 - r]),
      .peer_frame_start(frame_start[1 - r]),
      .peer_frame(frame[1 - r]),
      .forwarding(forwarding[r]),
      .frame_start(frame_start[r]),
      .frame(frame[r]),
      .offset_write(offset_write),
      .offset_write_data(offset_write_data),
      .offset(offset[r]),
      .tx_offset(offset[0]),
      .table_phase(table_phase),
      .table_read(),
      .table_address(),
      .table_data(32'd0),
      .local_read(),
      .local_address(),
      .local_data(32'd0),
      .mbx_base(mbx_base),
      .mbx_length(mbx_length),
      .mbx_armed(mbx_armed),
      .mbx_frame(mbx_frame),
      .mbx_index(mbx_index[r]),
      .mbx_data(mbx_data[r]),
      .mbx_sent(tx_sent[r]),
      .mbx_sending(tx_sending[r]),
      .tx_data(tx_data[r])
    );
  end

  mailbox_tx u_mailbox (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .write_index(write_index),
    .write_data(write_data),
    .read_index(4'd0),
    .read_data(),
    .arm(arm),
    .enabled(mbx_length != 5'd0),
    .armed(mbx_armed),
    .frame(mbx_frame),
    .sent(mbx_sent),
    .tx_a_frame(frame[0]),
    .tx_b_frame(frame[1]),
    .tx_a_index(mbx_index[0]),
    .tx_a_data(mbx_data[0]),
    .tx_a_sent(tx_sent[0]),
    .tx_a_sending(tx_sending[0]),
    .tx_b_index(mbx_index[1]),
    .tx_b_data(mbx_data[1]),
    .tx_b_sent(tx_sent[1]),
    .tx_b_sending(tx_sending[1])
  );

  // Frame n of ring r starts at ring_phase[r] + 2,400 (n - ring_base[r]) and is used between
  // lock_start[r] and lock_end[r]. A change of ring_base reloads the ring's counter.
  int ring_phase [2];
  int ring_base [2];
  int lock_start [2];
  int lock_end [2];

  function automatic logic [31:0] mix(input int ring, input int frame_number, input int word);
    logic [31:0] value;
    value = 32'(ring) * 32'h9E3779B9 ^ 32'(frame_number) * 32'h85EBCA6B ^ 32'(word) * 32'hC2B2AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  function automatic int ring_position(input int ring, input int at);
    return ((at - ring_phase[ring]) % FRAME_WORDS + FRAME_WORDS) % FRAME_WORDS;
  endfunction

  function automatic int ring_frame(input int ring, input int at);
    int elapsed;
    elapsed = at - ring_phase[ring];
    if (elapsed < 0) begin
      elapsed = elapsed - (FRAME_WORDS - 1);
    end
    return ring_base[ring] + elapsed / FRAME_WORDS;
  endfunction

  function automatic bit ring_locked(input int ring, input int at);
    return (lock_start[ring] >= 0) && (at >= lock_start[ring]) && ((lock_end[ring] < 0) || (at < lock_end[ring]));
  endfunction

  function automatic int next_ring_start(input int ring, input int at);
    return at + (FRAME_WORDS - ring_position(ring, at)) % FRAME_WORDS;
  endfunction

  always @(negedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      locked[ring] = ring_locked(ring, cycle);
      cor_valid[ring] = locked[ring];
      cor_word[ring] = 12'(ring_position(ring, cycle));
      cor_frame[ring] = 16'(ring_frame(ring, cycle));
      case (ring_position(ring, cycle))
        0: cor_data[ring] = SYNC_WORD;
        1: cor_data[ring] = {16'd0, 16'(ring_frame(ring, cycle))};
        default: cor_data[ring] = {1'b0, mix(ring, ring_frame(ring, cycle), ring_position(ring, cycle))[30:0]};
      endcase
    end
  end

  // window position of each frame word, -1 outside the window
  int window_index [FRAME_WORDS];

  function automatic void set_window(input int base, input int length);
    int payload;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      window_index[word] = -1;
      payload = DATA_WORDS * (word / GROUP_WORDS) + word % GROUP_WORDS;
      if (word % GROUP_WORDS < DATA_WORDS && payload >= CONTROL_FIRST + base && payload < CONTROL_FIRST + base + length) begin
        window_index[word] = payload - CONTROL_FIRST - base;
      end
    end
  endfunction

  // the armed message as the bench wrote it
  logic [31:0] message [16];
  int          message_length = 0;
  logic [15:0] message_frame;
  int          carried [2];
  bit          stepped_back;

  // port monitors
  int          position [2] = '{-1, -1};
  logic [15:0] header [2];
  int          hits [2];
  int          carry_end [2] = '{-1, -1};
  int          cut_windows = 0;

  always @(posedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      if (!rst_n) begin
        position[ring] = -1;
      end else if (tx_data[ring] == SYNC_WORD) begin
        if (position[ring] >= 0 && hits[ring] > 0 && hits[ring] < message_length) begin
          check(position[ring] < FRAME_WORDS - 1, $sformatf("ring %0d frame %0d carries %0d of %0d message words", ring, header[ring], hits[ring], message_length));
          cut_windows++;
        end
        position[ring] = 0;
        hits[ring] = 0;
        carry_end[ring] = -1;
      end else if (position[ring] >= 0) begin
        position[ring]++;

        // a ring carries the message once the group of its last word has left whole
        if (position[ring] == carry_end[ring]) begin
          carried[ring] = int'(header[ring]);
        end
        if (position[ring] == HEADER_FIRST) begin
          header[ring] = tx_data[ring][15:0];
        end
        if (position[ring] < FRAME_WORDS && window_index[position[ring]] >= 0 && window_index[position[ring]] < message_length
            && tx_data[ring] == message[window_index[position[ring]]]) begin
          hits[ring]++;
          if (hits[ring] == message_length) begin
            check(header[ring] == message_frame, $sformatf("ring %0d carries the message armed for frame %0d in frame %0d", ring, message_frame, header[ring]));
            carry_end[ring] = (position[ring] / GROUP_WORDS) * GROUP_WORDS + GROUP_WORDS - 1;
          end
        end
      end
    end
  end

  // a transmitter whose counter stands still or steps back may hold the message longer
  logic [15:0] last_frame [2];

  always @(posedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      if (frame_start[ring]) begin
        if (mbx_armed && $signed(frame[ring] - last_frame[ring]) <= 0) begin
          stepped_back = 1'b1;
        end
        last_frame[ring] = frame[ring];
      end
    end
  end

  // outcome counts
  int sent_count = 0;
  int dropped_count = 0;
  int one_ring_count = 0;
  int late_count = 0;
  int longest = 0;

  // Writes the mailbox, arms it and waits for STATUS bit 8 to clear. The message must then be on
  // both rings in its frame if and only if IRQ_STATUS bit 2 would be set.
  task automatic send_message(input int base, input int length, input string name);
    logic [31:0] words [16];
    int waited;
    bit sent_seen;
    bit both;
    @(negedge clk);
    for (int i = 0; i < 16; i++) begin
      words[i] = {1'b0, 7'($urandom()), 8'(i), 16'($urandom())};
      write = 1'b1;
      write_index = 4'(i);
      write_data = words[i];
      @(negedge clk);
    end
    write = 1'b0;

    // the monitors take the new message from the arm on
    words[0][31] = 1'b1;
    message = words;
    mbx_base = 8'(base);
    mbx_length = 5'(length);
    message_length = (length > 16) ? 16 : length;
    if (base + message_length > CONTROL_WORDS) begin
      message_length = CONTROL_WORDS - base;
    end
    set_window(base, message_length);
    carried = '{-1, -1};
    hits = '{0, 0};
    stepped_back = 1'b0;
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    check(mbx_armed, {name, ": message not armed"});
    message_frame = mbx_frame;
    sent_seen = 1'b0;
    for (waited = 0; mbx_armed && waited < 10 * FRAME_WORDS; waited++) begin
      @(negedge clk);
      sent_seen = mbx_sent;
    end
    check(!mbx_armed, $sformatf("%s: message for frame %0d still armed ten frames after the arm (A at %0d, B at %0d)", name, message_frame, frame[0], frame[1]));
    check(waited <= RESOLVE_LIMIT || stepped_back, $sformatf("%s: message for frame %0d armed for %0d cycles", name, message_frame, waited));
    if (waited > RESOLVE_LIMIT) begin
      late_count++;
    end
    if (!stepped_back && waited > longest) begin
      longest = waited;
    end
    // the group of the window's last word may still be leaving when an early pulse clears the arm
    repeat (GROUP_WORDS + 100) @(negedge clk);
    both = (carried[0] == int'(message_frame)) && (carried[1] == int'(message_frame));
    check(sent_seen == both, $sformatf("%s: message for frame %0d reported %s, carried by A in %0d and by B in %0d", name, message_frame, sent_seen ? "sent" : "dropped", carried[0], carried[1]));
    check(mbx_frame == message_frame, $sformatf("%s: MBX_FRAME moved to %0d", name, mbx_frame));
    if (sent_seen) begin
      sent_count++;
    end else begin
      dropped_count++;
      if (carried[0] >= 0 || carried[1] >= 0) begin
        one_ring_count++;
      end
    end
    $display("%-44s frame %5d %-7s after %4d cycles, A %0d, B %0d", name, message_frame, mbx_armed ? "armed" : sent_seen ? "sent" : "dropped",
      waited, carried[0], carried[1]);
  endtask

  task automatic expect_outcome(input bit sent, input string name);
    check((sent ? sent_count : dropped_count) > 0, {name, ": unexpected outcome"});
    sent_count = 0;
    dropped_count = 0;
  endtask

  task automatic write_offset(input int value);
    @(negedge clk);
    offset_write = 1'b1;
    offset_write_data = 12'(value);
    @(negedge clk);
    offset_write = 1'b0;
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    line_ready = 1'b0;
    ring_phase = '{0, 0};
    ring_base = '{0, 0};
    lock_start = '{-1, -1};
    lock_end = '{-1, -1};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    line_ready = 1'b1;
  endtask

  task automatic wait_frames(input int count);
    repeat (count * FRAME_WORDS) @(negedge clk);
  endtask

  task automatic wait_both(input int value);
    for (int waited = 0; !(frame[0] == 16'(value) && frame[1] == 16'(value)) && waited < 20 * FRAME_WORDS; waited++) begin
      @(negedge clk);
    end
    check(frame[0] == 16'(value) && frame[1] == 16'(value), $sformatf("transmitters never both in frame %0d", value));
  endtask

  task automatic wait_start(input int ring);
    @(negedge clk);
    while (!frame_start[ring]) begin
      @(negedge clk);
    end
  endtask

  // random streams: counters in step, a few apart or far apart, with losses and reloads
  task automatic random_run(input int index);
    int kind;
    int ring;
    int length;
    int start;
    int finish;
    restart();
    start = cycle;
    write_offset($urandom_range(2399) - 1200);
    kind = $urandom_range(2);
    ring_phase[0] = start + $urandom_range(FRAME_WORDS - 1);
    ring_base[0] = $urandom_range(65535);
    ring_phase[1] = (kind == 0) ? ring_phase[0] + $urandom_range(2000) - 1000 : start + $urandom_range(FRAME_WORDS - 1);
    ring_base[1] = (kind == 0) ? ring_base[0] : (kind == 1) ? ring_base[0] + $urandom_range(6) - 3 : $urandom_range(65535);
    for (ring = 0; ring < 2; ring++) begin
      lock_start[ring] = ($urandom_range(5) == 0) ? -1 : start + $urandom_range(8 * FRAME_WORDS);
      lock_end[ring] = ($urandom_range(2) == 0 && lock_start[ring] >= 0) ? lock_start[ring] + $urandom_range(12 * FRAME_WORDS) : -1;
    end
    finish = start + 24 * FRAME_WORDS;
    while (cycle < finish) begin
      repeat ($urandom_range(3000)) @(negedge clk);
      if ($urandom_range(3) == 0) begin
        ring = $urandom_range(1);
        ring_base[ring] = ring_base[ring] + (($urandom_range(1) == 0) ? $urandom_range(6) - 3 : $urandom_range(65535));
      end
      length = $urandom_range(16, 1);
      send_message($urandom_range(255), length, $sformatf("random %0d", index));
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both rings in step: every arm is sent on both
    restart();
    ring_phase = '{100, 400};
    ring_base = '{2000, 2000};
    lock_start = '{10, 10};
    wait_frames(4);
    for (int step = 0; step < 12; step++) begin
      repeat (step * 211) @(negedge clk);
      send_message(20 * step, 16, $sformatf("in step, arm %0d", step));
    end
    send_message(250, 16, "in step, window to word 255");
    check(dropped_count == 0 && sent_count == 13, "in step: a message was dropped");
    sent_count = 0;

    // B follows A 1,000 cycles later and its ring comes up 200 cycles after A's, so B cuts the
    // armed frame after 1,600 words, ahead of the window
    restart();
    write_offset(-1000);
    ring_phase = '{cycle + 3000, cycle + 3200};
    ring_base = '{100, 100};
    lock_start[0] = cycle + 1000;
    lock_start[1] = ring_phase[1] + 10 * FRAME_WORDS - 50;
    wait_both(108);
    send_message(200, 16, "B cuts the armed frame to forward");
    expect_outcome(1'b0, "B cuts the armed frame to forward");

    // both idle on the free-running counter, and A's first used frame cuts the armed one
    restart();
    wait_frames(3);
    wait_start(0);
    fork
      send_message(200, 16, "A cuts the armed frame to forward");
      begin
        ring_phase[0] = cycle + FRAME_WORDS + 1000;
        ring_base[0] = frame[0] + 2;
        lock_start[0] = ring_phase[0] - 10;
      end
    join
    expect_outcome(1'b0, "A cuts the armed frame to forward");

    // B forwards a counter 32,768 or more frames away while A still runs on the free counter
    restart();
    ring_phase[1] = cycle + 6 * FRAME_WORDS + 1300;
    ring_base[1] = 51491;
    lock_start[1] = ring_phase[1] - 10;
    while (frame[1] != 16'd51491) begin
      wait_start(1);
    end
    send_message(200, 16, "B forwards a counter far from A's");
    expect_outcome(1'b0, "B forwards a counter far from A's");

    // A's counter reloads past the armed frame while both forward
    restart();
    ring_phase = '{100, 700};
    ring_base = '{3000, 3000};
    lock_start = '{10, 10};
    wait_frames(4);
    wait_start(0);
    fork
      send_message(40, 8, "A reloads its counter past the armed frame");
      begin
        repeat (200) @(negedge clk);
        ring_base[0] = ring_base[0] + 37;
      end
    join
    expect_outcome(1'b0, "A reloads its counter past the armed frame");

    // B sends first and A, 2,390 cycles behind, then steps back by two frames: the message waits for A
    restart();
    ring_phase = '{2490, 100};
    ring_base = '{4000, 4000};
    lock_start = '{10, 10};
    wait_frames(4);
    wait_start(0);
    fork
      send_message(0, 16, "A steps back two frames after B sent");
      begin
        while (!(mbx_armed && tx_sent[1])) begin
          @(negedge clk);
        end
        ring_base[0] = ring_base[0] - 2;
      end
    join
    expect_outcome(1'b1, "A steps back two frames after B sent");

    for (int run = 0; run < 40; run++) begin
      random_run(run);
    end

    $display("random runs: %0d sent, %0d dropped, %0d of them carried by one ring, %0d late after a step back, %0d windows cut in mid-frame",
      sent_count, dropped_count, one_ring_count, late_count, cut_windows);
    $display("longest arm without a step back: %0d cycles", longest);
    $display("mailbox_tx_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "mailbox_tx_tb failed");
    end
    $finish;
  end

endmodule
