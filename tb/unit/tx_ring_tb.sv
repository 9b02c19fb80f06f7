module tx_ring_tb;
  import chiloe_pkg::*;
  import tx_code_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic line_ready = 1'b0;
  logic sweep_active = 1'b0;
  logic [8:0] sweep_address = 9'd0;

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
  end

  // receive streams
  logic        locked [2];
  logic        cor_valid [2];
  logic [11:0] cor_word [2];
  logic [15:0] cor_frame [2];
  logic [31:0] cor_data [2];
  logic [3:0]  cor_lane_fail [2];

  // transmitters
  logic        forwarding [2];
  logic        frame_start [2];
  logic [15:0] frame [2];
  logic        offset_write = 1'b0;
  logic [11:0] offset_write_data = 12'd0;
  logic [11:0] tx_a_offset;
  logic        table_phase;
  logic        table_read [2];
  logic [9:0]  table_address [2];
  logic [31:0] table_data [2];
  logic        local_read [2];
  logic [8:0]  local_address [2];
  logic [31:0] local_data [2];
  logic [7:0]  mbx_base = 8'd0;
  logic [4:0]  mbx_length = 5'd0;
  logic        mbx_armed = 1'b0;
  logic [15:0] mbx_frame = 16'd0;
  logic [3:0]  mbx_index [2];
  logic [31:0] mbx_data [2];
  logic        mbx_sent [2];
  logic [31:0] tx_data [2];

  ring_tx #(.OFFSET_NEGATE(1'b0)) u_tx_a (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(locked[0]),
    .cor_valid(cor_valid[0]),
    .cor_word(cor_word[0]),
    .cor_frame(cor_frame[0]),
    .cor_data(cor_data[0]),
    .cor_lane_fail(cor_lane_fail[0]),
    .peer_forwarding(forwarding[1]),
    .peer_frame_start(frame_start[1]),
    .peer_frame(frame[1]),
    .forwarding(forwarding[0]),
    .frame_start(frame_start[0]),
    .frame(frame[0]),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(tx_a_offset),
    .table_phase(table_phase),
    .table_read(table_read[0]),
    .table_address(table_address[0]),
    .table_data(table_data[0]),
    .local_read(local_read[0]),
    .local_address(local_address[0]),
    .local_data(local_data[0]),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(mbx_index[0]),
    .mbx_data(mbx_data[0]),
    .mbx_sent(mbx_sent[0]),
    .tx_data(tx_data[0])
  );

  ring_tx #(.OFFSET_NEGATE(1'b1)) u_tx_b (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .locked(locked[1]),
    .cor_valid(cor_valid[1]),
    .cor_word(cor_word[1]),
    .cor_frame(cor_frame[1]),
    .cor_data(cor_data[1]),
    .cor_lane_fail(cor_lane_fail[1]),
    .peer_forwarding(forwarding[0]),
    .peer_frame_start(frame_start[0]),
    .peer_frame(frame[0]),
    .forwarding(forwarding[1]),
    .frame_start(frame_start[1]),
    .frame(frame[1]),
    .offset_write(offset_write),
    .offset_write_data(offset_write_data),
    .offset(),
    .table_phase(table_phase),
    .table_read(table_read[1]),
    .table_address(table_address[1]),
    .table_data(table_data[1]),
    .local_read(local_read[1]),
    .local_address(local_address[1]),
    .local_data(local_data[1]),
    .mbx_base(mbx_base),
    .mbx_length(mbx_length),
    .mbx_armed(mbx_armed),
    .mbx_frame(mbx_frame),
    .mbx_index(mbx_index[1]),
    .mbx_data(mbx_data[1]),
    .mbx_sent(mbx_sent[1]),
    .tx_data(tx_data[1])
  );

  // slot table, merge reader idle
  logic        host_write = 1'b0;
  logic        host_read = 1'b0;
  logic [9:0]  host_address = 10'd0;
  logic [31:0] host_write_data = '0;
  logic        host_busy;
  logic        host_read_valid;
  logic [31:0] host_read_data;
  logic [31:0] merge_data;

  slot_table u_slot_table (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .phase(table_phase),
    .a_read(table_read[0]),
    .a_address(table_address[0]),
    .a_data(table_data[0]),
    .b_read(table_read[1]),
    .b_address(table_address[1]),
    .b_data(table_data[1]),
    .m_read(1'b0),
    .m_address(10'd0),
    .m_data(merge_data),
    .host_write(host_write),
    .host_read(host_read),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_busy(host_busy),
    .host_read_valid(host_read_valid),
    .host_read_data(host_read_data)
  );

  // local input buffer
  logic        loc_in_valid = 1'b0;
  logic        loc_in_ready;
  logic [7:0]  loc_in_channel = 8'd0;
  logic [31:0] loc_in_data = '0;
  logic        underrun;
  logic [8:0]  underrun_words;

  local_in u_local_in (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .loc_in_valid(loc_in_valid),
    .loc_in_ready(loc_in_ready),
    .loc_in_channel(loc_in_channel),
    .loc_in_data(loc_in_data),
    .a_frame_start(frame_start[0]),
    .a_frame_parity(frame[0][0]),
    .b_frame_start(frame_start[1]),
    .b_frame_parity(frame[1][0]),
    .a_read(local_read[0]),
    .a_address(local_address[0]),
    .a_data(local_data[0]),
    .b_read(local_read[1]),
    .b_address(local_address[1]),
    .b_data(local_data[1]),
    .underrun(underrun),
    .underrun_words(underrun_words)
  );

  // mailbox registers of the stub register file
  logic [31:0] mailbox [16];

  assign mbx_data[0] = mailbox[mbx_index[0]];
  assign mbx_data[1] = mailbox[mbx_index[1]];

  // Behavioural receive streams: frame n of ring r starts at ring_phase[r] + 2,400 (n - ring_base[r])
  // and is locked between lock_start[r] and lock_end[r].
  int ring_phase [2] = '{0, 0};
  int ring_base [2] = '{0, 0};
  int lock_start [2] = '{-1, -1};
  int lock_end [2] = '{-1, -1};

  function automatic logic [31:0] mix(input int ring, input int frame_number, input int word);
    logic [31:0] value;
    value = 32'(ring) * 32'h9E3779B9 ^ 32'(frame_number) * 32'h85EBCA6B ^ 32'(word) * 32'hC2B2AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic logic [31:0] source_word(input int ring, input int frame_number, input int word);
    logic [31:0] value;
    if (word == 0) begin
      return SYNC_WORD;
    end
    if (word == 1) begin
      return {16'd0, 16'(frame_number)};
    end
    value = mix(ring, frame_number, word);
    if (word == 2) begin
      value[0] = 1'b1;
    end
    if (value == SYNC_WORD) begin
      value = ~value;
    end
    return value;
  endfunction

  function automatic logic [3:0] source_fail(input int ring, input int frame_number, input int group);
    logic [31:0] value;
    value = mix(ring + 7, frame_number, group);
    return value[3:0] & value[7:4] & value[11:8];
  endfunction

  function automatic int ring_position(input int ring, input int at);
    return ((at - ring_phase[ring]) % 2400 + 2400) % 2400;
  endfunction

  function automatic int ring_frame(input int ring, input int at);
    int elapsed;
    elapsed = at - ring_phase[ring];
    if (elapsed < 0) begin
      elapsed = elapsed - 2399;
    end
    return ring_base[ring] + elapsed / 2400;
  endfunction

  function automatic bit ring_locked(input int ring, input int at);
    return (lock_start[ring] >= 0) && (at >= lock_start[ring]) && ((lock_end[ring] < 0) || (at < lock_end[ring]));
  endfunction

  // next frame start of the ring at or after a cycle
  function automatic int next_ring_start(input int ring, input int at);
    return at + (2400 - ring_position(ring, at)) % 2400;
  endfunction

  always @(negedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      // values for the cycle counted as cycle at the next rising edge
      locked[ring] = ring_locked(ring, cycle);
      cor_valid[ring] = locked[ring];
      cor_word[ring] = 12'(ring_position(ring, cycle));
      cor_frame[ring] = 16'(ring_frame(ring, cycle));
      cor_data[ring] = source_word(ring, ring_frame(ring, cycle), ring_position(ring, cycle));
      cor_lane_fail[ring] = source_fail(ring, ring_frame(ring, cycle), ring_position(ring, cycle) / 240);
    end
  end

  // history of the inputs for the hop check, indexed by cycle
  bit          forward_history [2][64];
  int          word_history [2][64];
  int          frame_history [2][64];
  bit          start_history [2][64];
  int          start_frame_history [2][64];
  bit          forward_model [2] = '{1'b0, 1'b0};
  bit          cor_start_model;

  always @(posedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      if (!rst_n) begin
        forward_model[ring] = 1'b0;
      end else begin
        cor_start_model = cor_valid[ring] && locked[ring] && line_ready && (cor_word[ring] == 12'd0);
        forward_model[ring] = cor_start_model || (forward_model[ring] && cor_valid[ring] && locked[ring]);
      end
      forward_history[ring][cycle % 64] = forward_model[ring] && cor_valid[ring];
      word_history[ring][cycle % 64] = cor_word[ring];
      frame_history[ring][cycle % 64] = cor_frame[ring];
      start_history[ring][cycle % 64] = frame_start[ring];
      start_frame_history[ring][cycle % 64] = frame[ring];
    end
  end

  // readers keep to their phase
  always @(posedge clk) begin
    if (rst_n) begin
      check(!(table_read[0] || table_read[1]) || table_phase, "table read issued with phase 0");
    end
  end

  // slot table shadow and the checks that depend on it
  logic [15:0] table_shadow [2048];
  bit adds_checked = 1'b0;

  // local input shadow, window model from the transmitters' frame starts
  logic [31:0] local_shadow [512];
  bit a_parity_model = 1'b1;
  bit b_parity_model = 1'b1;
  bit window_open_model;
  bit both_read_last = 1'b0;
  bit neighbor_on = 1'b0;
  int local_accepted = 0;
  int ready_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_parity_model = 1'b1;
      b_parity_model = 1'b1;
      both_read_last = 1'b0;
    end else begin
      window_open_model = (a_parity_model == b_parity_model);
      if (loc_in_valid && loc_in_ready) begin
        check(window_open_model, "local word accepted outside the window");
        local_shadow[{!a_parity_model, loc_in_channel}] = loc_in_data;
        local_accepted++;
      end
      if (both_read_last) begin
        check(!loc_in_ready, "local input ready while both transmitters read");
        ready_checks++;
      end
      if (!window_open_model) begin
        check(!loc_in_ready, "local input ready outside the window");
      end
      if (frame_start[0]) begin
        a_parity_model = frame[0][0];
      end
      if (frame_start[1]) begin
        b_parity_model = frame[1][0];
      end
      both_read_last = local_read[0] && local_read[1];
    end
  end

  always @(negedge clk) begin
    loc_in_valid = neighbor_on && line_ready;
    loc_in_channel = 8'($urandom());
    loc_in_data = $urandom();
    if (loc_in_data == SYNC_WORD) begin
      loc_in_data = 32'h12345678;
    end
  end

  // armed message as the testbench set it
  bit          message_valid = 1'b0;
  int          message_frame = 0;
  int          message_base = 0;
  int          message_length = 0;
  logic [31:0] message_words [16];
  int          sent_count [2] = '{0, 0};
  bit          message_sent [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    if (rst_n) begin
      for (int ring = 0; ring < 2; ring++) begin
        if (mbx_sent[ring]) begin
          check(mbx_armed, "mbx_sent while nothing is armed");
          sent_count[ring]++;
          message_sent[ring] = 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (mbx_armed && message_sent[0] && message_sent[1]) begin
      mbx_armed = 1'b0;
    end
  end

  // transmit monitors
  int          tx_position [2] = '{-1, -1};
  int          tx_frame [2];
  int          last_sync [2] = '{-1, -1};
  bit          tx_frame_forwarded [2];
  logic [31:0] group_words [2][240];
  bit          group_poison_expected [2][4];
  bit          group_forwarded [2];
  int          sync_times [2][int];
  bit          offset_check_on = 1'b0;
  int          offset_checks = 0;
  int          longest_interval [2] = '{0, 0};
  int          groups_checked = 0;
  int          poisoned_lanes = 0;
  int          adds_seen = 0;
  int          idle_frames = 0;
  int          forwarded_frames = 0;
  int          forwarded_words = 0;
  int          slots_added [int];

  function automatic logic [31:0] expected_word(input int ring, input int position, input bit forwarded, input int source_frame, output bit known);
    int group;
    int offset_in_group;
    int payload;
    int slot;
    int control;
    logic [15:0] entry;
    logic [31:0] value;
    known = 1'b1;
    group = position / 240;
    offset_in_group = position % 240;
    payload = 232 * group + offset_in_group;
    value = forwarded ? source_word(ring, source_frame, position) : 32'd0;
    if (payload >= 16 && payload < 2064) begin
      slot = payload - 16;
      entry = table_shadow[slot];
      if (!adds_checked) begin
        known = 1'b0;
      end else if (entry[15]) begin
        value = local_shadow[{tx_frame[ring][0], entry[7:0]}];
      end
    end
    if (payload >= 2064) begin
      control = payload - 2064;
      if (message_valid && tx_frame[ring] == message_frame && control >= message_base && control < message_base + message_length) begin
        value = message_words[control - message_base];
        if (control == message_base) begin
          value[31] = 1'b1;
        end
      end
    end
    return value;
  endfunction

  task automatic record_sync(input int ring, input int frame_number, input int at);
    int other;
    int difference;
    other = 1 - ring;
    sync_times[ring][frame_number] = at;
    if (offset_check_on && sync_times[other].exists(frame_number)) begin
      difference = (ring == 0) ? at - sync_times[other][frame_number] : sync_times[other][frame_number] - at;
      check(difference == int'($signed(tx_a_offset)), $sformatf("frame %0d starts A - B = %0d, TX_OFFSET %0d", frame_number, difference, $signed(tx_a_offset)));
      check(u_tx_b.offset == tx_a_offset, "transmitters hold different offsets");
      offset_checks++;
    end
  endtask

  logic [31:0] word;
  logic [31:0] expected;
  bit known;
  bit forwarded_here;
  int history_index;
  int payload_here;
  int source_frame;
  int interval;
  logic [63:0] lane_result;

  always @(posedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      word = tx_data[ring];
      history_index = (cycle - 4 + 64) % 64;
      forwarded_here = forward_history[ring][history_index];
      source_frame = frame_history[ring][history_index];
      if (!rst_n) begin
        check(word == 32'd0, "transmit data not zero in reset");
        tx_position[ring] = -1;
        last_sync[ring] = -1;
      end else if (word == SYNC_WORD && (!forwarded_here || word_history[ring][history_index] == 0)) begin
        if (last_sync[ring] >= 0) begin
          interval = cycle - last_sync[ring];
          check(interval <= 2400, $sformatf("ring %0d sync interval %0d", ring, interval));
          if (interval > longest_interval[ring]) begin
            longest_interval[ring] = interval;
          end
        end
        last_sync[ring] = cycle;
        tx_position[ring] = 0;
        // the read stage started this frame 14 cycles earlier, or 3 after a realign
        check(start_history[ring][(cycle - 14 + 64) % 64] || start_history[ring][(cycle - 3 + 64) % 64], $sformatf("ring %0d sync without a frame start", ring));
      end else if (tx_position[ring] >= 0) begin
        tx_position[ring]++;
      end

      if (rst_n && tx_position[ring] >= 0) begin
        if (forwarded_here) begin
          check(word_history[ring][history_index] == tx_position[ring], $sformatf("ring %0d word %0d sent at position %0d", ring, word_history[ring][history_index], tx_position[ring]));
          forwarded_words++;
        end
        if (tx_position[ring] == 1) begin
          tx_frame[ring] = word[15:0];
          tx_frame_forwarded[ring] = forwarded_here;
          if (forwarded_here) begin
            check(word == source_word(ring, source_frame, 1), $sformatf("ring %0d forwarded header %h", ring, word));
            forwarded_frames++;
          end else begin
            check(word[31:16] == 16'h0001, $sformatf("ring %0d idle header %h", ring, word));
            idle_frames++;
          end
          // a realign start, 3 cycles ahead of the sync, overrides a wrap 11 cycles before it
          check(start_history[ring][(cycle - 4 + 64) % 64] ? start_frame_history[ring][(cycle - 4 + 64) % 64] == word[15:0] : start_frame_history[ring][(cycle - 15 + 64) % 64] == word[15:0], $sformatf("ring %0d frame output differs from header counter %0d", ring, word[15:0]));
          record_sync(ring, tx_frame[ring], last_sync[ring]);
        end
        if (tx_position[ring] >= 2 && tx_position[ring] % 240 < 232) begin
          expected = expected_word(ring, tx_position[ring], forwarded_here, source_frame, known);
          if (known) begin
            check(word == expected, $sformatf("ring %0d frame %0d position %0d word %h expected %h forwarded %0b", ring, tx_frame[ring], tx_position[ring], word, expected, forwarded_here));
          end
          payload_here = 232 * (tx_position[ring] / 240) + tx_position[ring] % 240;
          if (adds_checked && payload_here >= 16 && payload_here < 2064 && table_shadow[payload_here - 16][15]) begin
            adds_seen++;
            slots_added[payload_here - 16] = 1;
          end
        end
        group_words[ring][tx_position[ring] % 240] = word;
        if (tx_position[ring] % 240 == 232) begin
          group_forwarded[ring] = forwarded_here;
          for (int lane = 0; lane < 4; lane++) begin
            group_poison_expected[ring][lane] = forwarded_here && source_fail(ring, source_frame, tx_position[ring] / 240)[lane];
          end
        end
        if (tx_position[ring] % 240 == 239 && tx_position[ring] < 2400) begin
          for (int lane = 0; lane < 4; lane++) begin
            lane_result = lane_syndromes(group_words[ring], lane, group_poison_expected[ring][lane], PARITY_POISON);
            check(lane_result == 64'd0, $sformatf("ring %0d frame %0d group %0d lane %0d syndromes %h poison %0b", ring, tx_frame[ring], tx_position[ring] / 240, lane, lane_result, group_poison_expected[ring][lane]));
            if (group_poison_expected[ring][lane]) begin
              poisoned_lanes++;
            end
          end
          groups_checked++;
        end
      end
    end
  end

  // host access to the table
  task automatic table_write(input int word_address, input logic [31:0] value);
    @(negedge clk);
    while (host_busy) begin
      @(negedge clk);
    end
    host_write = 1'b1;
    host_address = 10'(word_address);
    host_write_data = value;
    @(negedge clk);
    host_write = 1'b0;
    while (host_busy) begin
      @(negedge clk);
    end
    table_shadow[2 * word_address] = value[15:0];
    table_shadow[2 * word_address + 1] = value[31:16];
  endtask

  function automatic logic [15:0] make_entry(input bit add, input bit drop, input int channel);
    return {add, drop, 3'b000, 3'($urandom_range(0, 7)), 8'(channel)};
  endfunction

  // adds at slot 0, 2,047, on both sides of every parity gap and at random elsewhere
  task automatic program_table(input int kind);
    logic [15:0] low;
    logic [15:0] high;
    bit special;
    adds_checked = 1'b0;
    for (int word_address = 0; word_address < 1024; word_address++) begin
      if (kind == 2) begin
        low = make_entry(1'b1, $urandom_range(0, 1), (2 * word_address) % 256);
        high = make_entry(1'b1, $urandom_range(0, 1), (2 * word_address + 1) % 256);
      end else begin
        low = make_entry($urandom_range(0, 3) == 0, $urandom_range(0, 1), $urandom_range(0, 255));
        high = make_entry($urandom_range(0, 3) == 0, $urandom_range(0, 1), $urandom_range(0, 255));
        for (int slot = 2 * word_address; slot < 2 * word_address + 2; slot++) begin
          special = (slot == 0) || (slot == 2047);
          for (int group = 1; group < 9; group++) begin
            special = special || (slot == 232 * group - 16) || (slot == 232 * group - 17);
          end
          if (special) begin
            if (slot % 2 == 0) begin
              low[15] = 1'b1;
            end else begin
              high[15] = 1'b1;
            end
          end
        end
      end
      if (kind == 0) begin
        low = 16'd0;
        high = 16'd0;
      end
      if ({high, low} != {table_shadow[2 * word_address + 1], table_shadow[2 * word_address]}) begin
        table_write(word_address, {high, low});
      end
    end
    // a write takes effect within a frame, so wait two before checking adds
    repeat (2 * 2400) @(negedge clk);
    adds_checked = 1'b1;
  endtask

  // The message is tied to the first counter neither transmitter has started.
  task automatic arm_message(input int base, input int length);
    logic signed [15:0] lead;
    int count_before [2];
    @(negedge clk);
    lead = $signed(frame[0] - frame[1]);
    message_frame = (lead > 0) ? frame[0] + 1 : frame[1] + 1;
    message_frame = message_frame % 65536;
    message_base = base;
    message_length = (length > 16) ? 16 : length;
    if (message_base + message_length > 256) begin
      message_length = 256 - message_base;
    end
    for (int i = 0; i < 16; i++) begin
      message_words[i] = {1'b0, 7'($urandom()), 8'(i), 16'($urandom())};
      mailbox[i] = message_words[i];
    end
    message_valid = 1'b1;
    count_before[0] = sent_count[0];
    count_before[1] = sent_count[1];
    message_sent[0] = 1'b0;
    message_sent[1] = 1'b0;
    mbx_base = 8'(base);
    mbx_length = 5'(length);
    mbx_frame = 16'(message_frame);
    mbx_armed = 1'b1;
    for (int waited = 0; mbx_armed && waited < 10 * 2400; waited++) begin
      @(negedge clk);
    end
    check(!mbx_armed, "message still armed after ten frames");
    check(sent_count[0] == count_before[0] + 1, "transmitter A did not send exactly once");
    check(sent_count[1] == count_before[1] + 1, "transmitter B did not send exactly once");
    repeat (2400) @(negedge clk);
    message_valid = 1'b0;
  endtask

  task automatic write_offset(input int value);
    @(negedge clk);
    offset_write = 1'b1;
    offset_write_data = 12'(value);
    @(negedge clk);
    offset_write = 1'b0;
  endtask

  task automatic frames(input int count);
    repeat (count * 2400) @(negedge clk);
  endtask

  task automatic line_reset();
    @(negedge clk);
    rst_n = 1'b0;
    line_ready = 1'b0;
    for (int slot = 0; slot < 2048; slot++) begin
      table_shadow[slot] = 16'd0;
    end
    for (int word_address = 0; word_address < 512; word_address++) begin
      local_shadow[word_address] = 32'd0;
    end
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    for (int address = 0; address < 512; address++) begin
      @(negedge clk);
      sweep_active = 1'b1;
      sweep_address = 9'(address);
    end
    @(negedge clk);
    sweep_active = 1'b0;
    line_ready = 1'b1;
  endtask

  task automatic phase_report(input string name);
    $display("%0t %-32s checks %0d failures %0d offset checks %0d forwarded frames %0d idle frames %0d", $time, name, checks, failures, offset_checks, forwarded_frames, idle_frames);
  endtask

  int offset_checks_before;

  initial begin
    line_reset();
    neighbor_on = 1'b1;

    // idle on both rings, B on A's timing
    offset_check_on = 1'b1;
    frames(3);
    phase_report("idle, offset 0");

    // cold-start offset: B starts 700 cycles after A
    offset_check_on = 1'b0;
    write_offset(-700);
    frames(2);
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with a written offset");
    phase_report("idle, offset -700");

    // adds on idle frames
    program_table(1);
    frames(3);
    phase_report("idle with adds");

    // ring A locks at an unrelated phase, B follows A
    offset_check_on = 1'b0;
    ring_phase[0] = cycle + 1234;
    ring_base[0] = 1000;
    lock_start[0] = next_ring_start(0, cycle + 100);
    lock_end[0] = -1;
    frames(4);
    check(forwarding[0] && !forwarding[1], "A should forward and B idle");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with A forwarding");
    phase_report("A forwards, B follows");

    // ring B locks 400 cycles after ring A, so TX_OFFSET becomes -400
    offset_check_on = 1'b0;
    ring_phase[1] = ring_phase[0] + 400;
    ring_base[1] = ring_base[0];
    lock_start[1] = next_ring_start(1, cycle + 50);
    lock_end[1] = -1;
    frames(3);
    check(forwarding[0] && forwarding[1], "both should forward");
    check($signed(tx_a_offset) == -12'sd400, $sformatf("measured offset %0d", $signed(tx_a_offset)));
    offset_check_on = 1'b1;
    frames(2);
    phase_report("both forward");

    // messages: a window cut at word 255, one across the parity gap, one of 20 taken as 16
    arm_message(250, 16);
    arm_message(20, 5);
    arm_message(100, 20);
    phase_report("messages, both forward");

    // adds in every slot position on forwarded frames
    program_table(2);
    frames(3);
    phase_report("every slot adds");
    program_table(1);

    // ring A loses lock in mid-frame, then follows B
    offset_check_on = 1'b0;
    lock_end[0] = next_ring_start(0, cycle + 10) + 1000;
    frames(3);
    check(!forwarding[0] && forwarding[1], "A should be idle and B forward");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with A following B");
    arm_message(3, 4);
    phase_report("A idle follows B");

    // ring B lost at a frame boundary: A free-runs, B follows A
    offset_check_on = 1'b0;
    lock_end[1] = next_ring_start(1, cycle + 10);
    frames(3);
    check(!forwarding[0] && !forwarding[1], "neither should forward");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with neither forwarding");
    phase_report("neither forwards");

    // ring B returns at a new phase and counter, A follows it
    offset_check_on = 1'b0;
    ring_phase[1] = cycle + 777;
    ring_base[1] = 5000;
    lock_start[1] = next_ring_start(1, cycle + 10);
    lock_end[1] = -1;
    frames(4);
    check(!forwarding[0] && forwarding[1], "B should forward again");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked after B returned");
    phase_report("B back, A follows");

    // ring A back at 1,059 cycles ahead of B, then 1,059 behind, both forwarding
    for (int lead_index = 0; lead_index < 2; lead_index++) begin
      offset_check_on = 1'b0;
      lock_end[0] = cycle;
      frames(1);
      ring_phase[0] = ring_phase[1] + ((lead_index == 0) ? -1059 : 1059);
      ring_base[0] = ring_base[1];
      lock_start[0] = next_ring_start(0, cycle + 10);
      lock_end[0] = -1;
      frames(3);
      check(forwarding[0] && forwarding[1], "both should forward at the largest skew");
      check($signed(tx_a_offset) == ((lead_index == 0) ? -12'sd1059 : 12'sd1059), $sformatf("measured offset %0d", $signed(tx_a_offset)));
      offset_check_on = 1'b1;
      offset_checks_before = offset_checks;
      frames(3);
      check(offset_checks > offset_checks_before, "no offset checked at the largest skew");
      arm_message(0, 16);
      phase_report((lead_index == 0) ? "A leads B by 1,059" : "A trails B by 1,059");
    end

    // ring A changes its counter while a message is armed, so A gives it up and B sends it
    offset_check_on = 1'b0;
    fork
      arm_message(40, 8);
      begin
        @(negedge clk);
        while (ring_position(0, cycle + 1) != 0) begin
          @(negedge clk);
        end
        ring_base[0] = ring_base[0] + 37;
      end
    join
    frames(2);
    check(forwarding[0] && forwarding[1], "both should still forward after the counter change");
    check(frame[0] - frame[1] == 16'd37 || frame[0] - frame[1] == 16'd38 || frame[0] - frame[1] == 16'd36, "A did not take the new counter");
    phase_report("counter change, message given up");

    // line reset in mid-traffic
    offset_check_on = 1'b0;
    line_reset();
    lock_start[1] = -1;
    frames(2);
    phase_report("after line reset");

    check(slots_added.exists(0) && slots_added.exists(2047) && slots_added.exists(216) && slots_added.exists(1840), "special slots not seen with adds");
    check(slots_added.num() == 2048, $sformatf("only %0d slot positions carried an add", slots_added.num()));
    check(poisoned_lanes > 0, "no poisoned lane seen");
    check(ready_checks > 0, "no cycle with both transmitters reading");
    $display("groups %0d, poisoned lanes %0d, adds %0d over %0d slots, forwarded words %0d, local words %0d, both-read cycles %0d, longest sync interval A %0d B %0d",
      groups_checked, poisoned_lanes, adds_seen, slots_added.num(), forwarded_words, local_accepted, ready_checks, longest_interval[0], longest_interval[1]);
    $display("tx_ring_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tx_ring_tb failed");
    end
    $finish;
  end

endmodule
