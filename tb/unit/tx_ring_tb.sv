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
  logic        mbx_armed;
  logic [15:0] mbx_frame;
  logic [3:0]  mbx_index [2];
  logic [31:0] mbx_data [2];
  logic        mbx_sent [2];
  logic        mbx_sending [2];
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
    .tx_offset(tx_a_offset),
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
    .mbx_sending(mbx_sending[0]),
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
    .tx_offset(tx_a_offset),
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
    .mbx_sending(mbx_sending[1]),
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

  // transmit mailbox
  logic        mbx_write = 1'b0;
  logic [3:0]  mbx_write_index = 4'd0;
  logic [31:0] mbx_write_data = '0;
  logic        mbx_arm = 1'b0;
  logic        mbx_reported;

  mailbox_tx u_mailbox (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(mbx_write),
    .write_index(mbx_write_index),
    .write_data(mbx_write_data),
    .read_index(4'd0),
    .read_data(),
    .arm(mbx_arm),
    .enabled(mbx_length != 5'd0),
    .armed(mbx_armed),
    .frame(mbx_frame),
    .sent(mbx_reported),
    .tx_a_frame(frame[0]),
    .tx_b_frame(frame[1]),
    .tx_a_index(mbx_index[0]),
    .tx_a_data(mbx_data[0]),
    .tx_a_sent(mbx_sent[0]),
    .tx_a_sending(mbx_sending[0]),
    .tx_b_index(mbx_index[1]),
    .tx_b_data(mbx_data[1]),
    .tx_b_sent(mbx_sent[1]),
    .tx_b_sending(mbx_sending[1])
  );

  // Behavioural receive streams: frame n of ring r starts at ring_phase[r] + 2,400 (n - ring_base[r]),
  // carries n in its header and is locked between lock_start[r] and lock_end[r]. The counter and the
  // frames used follow the Interface rules: the counter is loaded at a frame start after two headers in
  // a row, received in lock with group 0 whole, agree, and frames are used from that start on.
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

  logic [15:0] flywheel [2] = '{16'd0, 16'd0};
  logic [15:0] header_next [2] = '{16'd0, 16'd0};
  bit          header_seen [2] = '{1'b0, 1'b0};
  bit          reload [2] = '{1'b0, 1'b0};
  bit          loaded [2] = '{1'b0, 1'b0};
  bit          header_good;

  always @(negedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      // the receiver is reset with the line
      if (!rst_n) begin
        flywheel[ring] = 16'd0;
        header_next[ring] = 16'd0;
        header_seen[ring] = 1'b0;
        reload[ring] = 1'b0;
        loaded[ring] = 1'b0;
      end
      // values for the cycle counted as cycle at the next rising edge
      locked[ring] = ring_locked(ring, cycle);
      if (ring_position(ring, cycle) == 0) begin
        loaded[ring] = loaded[ring] || reload[ring];
        flywheel[ring] = reload[ring] ? header_next[ring] : flywheel[ring] + 16'd1;
        reload[ring] = 1'b0;
      end
      loaded[ring] = loaded[ring] && locked[ring];
      cor_valid[ring] = loaded[ring];
      cor_word[ring] = 12'(ring_position(ring, cycle));
      cor_frame[ring] = flywheel[ring];
      cor_data[ring] = source_word(ring, ring_frame(ring, cycle), ring_position(ring, cycle));
      cor_lane_fail[ring] = source_fail(ring, ring_frame(ring, cycle), ring_position(ring, cycle) / 240);
      if (ring_position(ring, cycle) == 1) begin
        header_good = locked[ring] && (cor_lane_fail[ring] == 4'd0);
        reload[ring] = header_good && header_seen[ring] && (cor_data[ring][15:0] == header_next[ring]);
        if (header_good) begin
          header_next[ring] = cor_data[ring][15:0] + 16'd1;
        end
        header_seen[ring] = header_good;
      end
    end
  end

  // history of the inputs for the hop check, indexed by cycle
  bit          forward_history [2][64];
  int          word_history [2][64];
  int          frame_history [2][64];
  int          source_history [2][64];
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
      source_history[ring][cycle % 64] = ring_frame(ring, cycle);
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

  // Local input shadow, with the window taken from the frame starts at the ports. The input
  // registers see a start 14 cycles before its sync leaves the port, so loc_in_ready in cycle u
  // follows the frames that started at the ports by u + 13, and both are judged 20 cycles late.
  localparam int WINDOW_DELAY = 20;
  logic [31:0] local_shadow [512];
  int          port_start [2][$];
  bit          port_parity [2][$];
  bit          ready_history [64];
  bit          accept_history [64];
  logic [7:0]  channel_history [64];
  logic [31:0] data_history [64];
  bit          both_read_last = 1'b0;
  bit          neighbor_on = 1'b0;
  int          local_accepted = 0;
  int          ready_checks = 0;
  int          window_checks = 0;

  // parity of the frame that ring's port has sent last by cycle at, or -1
  function automatic int port_parity_at(input int ring, input int at);
    int parity;
    parity = -1;
    for (int index = 0; index < port_start[ring].size(); index++) begin
      if (port_start[ring][index] <= at) begin
        parity = port_parity[ring][index];
      end
    end
    return parity;
  endfunction

  function automatic void port_frame(input int ring, input int at, input bit parity);
    port_start[ring].push_back(at);
    port_parity[ring].push_back(parity);
    if (port_start[ring].size() > 8) begin
      void'(port_start[ring].pop_front());
      void'(port_parity[ring].pop_front());
    end
  endfunction

  int window_cycle;
  int parity_a;
  int parity_b;

  always @(posedge clk) begin
    ready_history[cycle % 64] = loc_in_ready;
    accept_history[cycle % 64] = loc_in_valid && loc_in_ready;
    channel_history[cycle % 64] = loc_in_channel;
    data_history[cycle % 64] = loc_in_data;
    if (!rst_n) begin
      both_read_last = 1'b0;
      for (int ring = 0; ring < 2; ring++) begin
        port_start[ring].delete();
        port_parity[ring].delete();
      end
    end else begin
      if (both_read_last) begin
        check(!loc_in_ready, "local input ready while both transmitters read");
        ready_checks++;
      end
      both_read_last = local_read[0] && local_read[1];
      window_cycle = cycle - WINDOW_DELAY;
      parity_a = port_parity_at(0, window_cycle + 13);
      parity_b = port_parity_at(1, window_cycle + 13);
      if (parity_a >= 0 && parity_b >= 0) begin
        window_checks++;
        if (parity_a != parity_b) begin
          check(!ready_history[window_cycle % 64], $sformatf("local input ready in cycle %0d with the ports in frames of parity %0d and %0d", window_cycle, parity_a, parity_b));
        end
        if (accept_history[window_cycle % 64]) begin
          local_shadow[{!parity_a[0], channel_history[window_cycle % 64]}] = data_history[window_cycle % 64];
          local_accepted++;
        end
      end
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
  int          reported_count = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int ring = 0; ring < 2; ring++) begin
        if (mbx_sent[ring]) begin
          check(mbx_armed, "mbx_sent while nothing is armed");
          sent_count[ring]++;
        end
      end
      if (mbx_reported) begin
        reported_count++;
      end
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
  int          short_frames [2] = '{0, 0};
  bit          word_pending [2] = '{1'b0, 1'b0};
  bit          word_passed [2];
  string       word_message [2];
  int          reset_cycle = 0;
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

  // Counter of the frame whose sync was on the port `back` cycles ago: that of the start 14 cycles before it,
  // or else of the latest start at least 3 cycles before it, so that a late start is judged by the 14-cycle
  // check alone.
  function automatic logic [15:0] started_frame(input int ring, input int back);
    if (start_history[ring][(cycle - back - 14 + 64) % 64]) begin
      return 16'(start_frame_history[ring][(cycle - back - 14 + 64) % 64]);
    end
    for (int lead = 3; lead < 14; lead++) begin
      if (start_history[ring][(cycle - back - lead + 64) % 64]) begin
        return 16'(start_frame_history[ring][(cycle - back - lead + 64) % 64]);
      end
    end
    return 16'(start_frame_history[ring][(cycle - back - 14 + 64) % 64]);
  endfunction

  task automatic record_sync(input int ring, input int frame_number, input int at);
    int other;
    int difference;
    other = 1 - ring;
    sync_times[ring][frame_number] = at;
    if (offset_check_on && sync_times[other].exists(frame_number)) begin
      difference = (ring == 0) ? at - sync_times[other][frame_number] : sync_times[other][frame_number] - at;
      check(difference == int'($signed(tx_a_offset)), $sformatf("frame %0d starts A - B = %0d, TX_OFFSET %0d", frame_number, difference, $signed(tx_a_offset)));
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
      source_frame = source_history[ring][history_index];
      // The last word of a frame cut short can lose its add, whose table pair is read in the next cycle, and
      // the next node cannot decode that group in any case.
      if (word_pending[ring] && word != SYNC_WORD) begin
        check(word_passed[ring], word_message[ring]);
      end
      word_pending[ring] = 1'b0;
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
        if (last_sync[ring] >= 0 && interval < 2400) begin
          short_frames[ring]++;
        end
        last_sync[ring] = cycle;
        tx_position[ring] = 0;
        // every frame starts at the read stage 14 cycles before its sync leaves the port
        check(start_history[ring][(cycle - 14 + 64) % 64], $sformatf("ring %0d sync without a frame start 14 cycles earlier", ring));
        port_frame(ring, cycle, started_frame(ring, 0)[0]);
      end else if (tx_position[ring] >= 0) begin
        tx_position[ring]++;
      end
      if (!rst_n) begin
        reset_cycle = cycle;
      end
      if (cycle > reset_cycle + 16 && start_history[ring][(cycle - 14 + 64) % 64]) begin
        check(word == SYNC_WORD, $sformatf("ring %0d frame start without a sync 14 cycles later", ring));
      end

      if (rst_n && tx_position[ring] >= 0) begin
        if (forwarded_here) begin
          check(word_history[ring][history_index] == tx_position[ring], $sformatf("ring %0d word %0d sent at position %0d", ring, word_history[ring][history_index], tx_position[ring]));
          forwarded_words++;
        end
        if (tx_position[ring] == 1) begin
          // the transmitter's counter, which a forwarded header shows only once the receiver has loaded it
          tx_frame[ring] = started_frame(ring, 1);
          tx_frame_forwarded[ring] = forwarded_here;
          if (forwarded_here) begin
            check(word == source_word(ring, source_frame, 1), $sformatf("ring %0d forwarded header %h", ring, word));
            check(tx_frame[ring] == frame_history[ring][history_index], $sformatf("ring %0d forwards counter %0d as %0d", ring, frame_history[ring][history_index], tx_frame[ring]));
            forwarded_frames++;
          end else begin
            check(word[31:16] == 16'h0001, $sformatf("ring %0d idle header %h", ring, word));
            check(tx_frame[ring] == word[15:0], $sformatf("ring %0d frame output %0d differs from header counter %0d", ring, tx_frame[ring], word[15:0]));
            idle_frames++;
          end
          record_sync(ring, tx_frame[ring], last_sync[ring]);
        end
        if (tx_position[ring] >= 2 && tx_position[ring] % 240 < 232) begin
          expected = expected_word(ring, tx_position[ring], forwarded_here, source_frame, known);
          if (known) begin
            word_pending[ring] = 1'b1;
            word_passed[ring] = (word == expected);
            word_message[ring] = $sformatf("ring %0d frame %0d position %0d word %h expected %h forwarded %0b", ring, tx_frame[ring], tx_position[ring], word, expected, forwarded_here);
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

  // The message is tied to the first counter neither transmitter has started. It is reported sent once
  // both transmitters have sent it, or dropped without the report where transmitter A misses it.
  task automatic arm_message(input int base, input int length, input bit a_misses = 1'b0);
    logic signed [15:0] lead;
    int count_before [2];
    int reported_before;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      message_words[i] = {1'b0, 7'($urandom()), 8'(i), 16'($urandom())};
      mbx_write = 1'b1;
      mbx_write_index = 4'(i);
      mbx_write_data = message_words[i];
    end
    @(negedge clk);
    mbx_write = 1'b0;

    lead = $signed(frame[0] - frame[1]);
    message_frame = (lead > 0) ? frame[0] + 1 : frame[1] + 1;
    message_frame = message_frame % 65536;
    message_base = base;
    message_length = (length > 16) ? 16 : length;
    if (message_base + message_length > 256) begin
      message_length = 256 - message_base;
    end
    message_valid = 1'b1;
    count_before[0] = sent_count[0];
    count_before[1] = sent_count[1];
    reported_before = reported_count;
    mbx_base = 8'(base);
    mbx_length = 5'(length);
    mbx_arm = 1'b1;
    @(negedge clk);
    mbx_arm = 1'b0;
    check(mbx_armed && mbx_frame == 16'(message_frame), $sformatf("message armed %0b for frame %0d, expected %0d", mbx_armed, mbx_frame, message_frame));

    for (int waited = 0; mbx_armed && waited < 10 * 2400; waited++) begin
      @(negedge clk);
    end
    check(!mbx_armed, "message still armed after ten frames");
    repeat (2400) @(negedge clk);
    check(sent_count[0] == count_before[0] + (a_misses ? 0 : 1), $sformatf("transmitter A sent %0d times", sent_count[0] - count_before[0]));
    check(sent_count[1] == count_before[1] + 1, $sformatf("transmitter B sent %0d times", sent_count[1] - count_before[1]));
    check(reported_count == reported_before + (a_misses ? 0 : 1), $sformatf("message reported sent %0d times", reported_count - reported_before));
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

  // shortened frames since the last report, at most one per ring for one change
  task automatic phase_report(input string name, input int short_limit);
    for (int ring = 0; ring < 2; ring++) begin
      check(short_frames[ring] <= short_limit, $sformatf("%s: ring %0d sent %0d shortened frames", name, ring, short_frames[ring]));
    end
    $display("%0t %-34s checks %0d failures %0d offset checks %0d window checks %0d forwarded frames %0d idle frames %0d shortened %0d %0d",
      $time, name, checks, failures, offset_checks, window_checks, forwarded_frames, idle_frames, short_frames[0], short_frames[1]);
    short_frames[0] = 0;
    short_frames[1] = 0;
  endtask

  task automatic wait_forwarding(input int ring, input bit value, input string name);
    for (int waited = 0; forwarding[ring] != value && waited < 16 * 2400; waited++) begin
      @(negedge clk);
    end
    check(forwarding[ring] == value, $sformatf("%s: ring %0d forwarding not %0b after 16 frames", name, ring, value));
  endtask

  int offset_checks_before;

  initial begin
    line_reset();
    neighbor_on = 1'b1;

    // idle on both rings, B on A's timing
    offset_check_on = 1'b1;
    frames(3);
    phase_report("idle, offset 0", 0);

    // cold-start offset: B starts 700 cycles after A
    offset_check_on = 1'b0;
    write_offset(-700);
    frames(2);
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with a written offset");
    phase_report("idle, offset -700", 1);

    // adds on idle frames
    program_table(1);
    frames(3);
    phase_report("idle with adds", 0);

    // ring A locks at an unrelated phase, B follows A
    offset_check_on = 1'b0;
    ring_phase[0] = cycle + 1234;
    ring_base[0] = 1000;
    lock_start[0] = next_ring_start(0, cycle + 100);
    lock_end[0] = -1;
    wait_forwarding(0, 1'b1, "A locks");
    frames(1);
    check(forwarding[0] && !forwarding[1], "A should forward and B idle");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with A forwarding");
    phase_report("A forwards, B follows", 1);

    // ring B locks 400 cycles after ring A, so TX_OFFSET becomes -400
    offset_check_on = 1'b0;
    ring_phase[1] = ring_phase[0] + 400;
    ring_base[1] = ring_base[0];
    lock_start[1] = next_ring_start(1, cycle + 50);
    lock_end[1] = -1;
    wait_forwarding(1, 1'b1, "B locks");
    frames(2);
    check(forwarding[0] && forwarding[1], "both should forward");
    check($signed(tx_a_offset) == -12'sd400, $sformatf("measured offset %0d", $signed(tx_a_offset)));
    offset_check_on = 1'b1;
    frames(2);
    phase_report("both forward", 1);

    // messages: a window cut at word 255, one across the parity gap, one of 20 taken as 16
    arm_message(250, 16);
    arm_message(20, 5);
    arm_message(100, 20);
    phase_report("messages, both forward", 0);

    // adds in every slot position on forwarded frames
    program_table(2);
    frames(3);
    phase_report("every slot adds", 0);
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
    phase_report("A idle follows B", 1);

    // ring B lost at a frame boundary: A free-runs, B follows A
    offset_check_on = 1'b0;
    lock_end[1] = next_ring_start(1, cycle + 10);
    frames(3);
    check(!forwarding[0] && !forwarding[1], "neither should forward");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked with neither forwarding");
    phase_report("neither forwards", 1);

    // ring B returns at a new phase and counter, A follows it
    offset_check_on = 1'b0;
    ring_phase[1] = cycle + 777;
    ring_base[1] = 5000;
    lock_start[1] = next_ring_start(1, cycle + 10);
    lock_end[1] = -1;
    wait_forwarding(1, 1'b1, "B returns");
    frames(1);
    check(!forwarding[0] && forwarding[1], "B should forward again");
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(3);
    check(offset_checks > offset_checks_before, "no offset checked after B returned");
    phase_report("B back, A follows", 1);

    // Ring A comes back 280 cycles ahead of B with B's counters while it follows B at -272, so its first
    // forwarded frame starts 8 cycles before the idle frame that it cuts would have ended.
    offset_check_on = 1'b0;
    write_offset(-272);
    frames(2);
    phase_report("A follows B at -272", 1);
    ring_phase[0] = ring_phase[1] - 280;
    ring_base[0] = ring_base[1];
    lock_start[0] = next_ring_start(0, cycle + 10);
    lock_end[0] = -1;
    wait_forwarding(0, 1'b1, "A returns 8 cycles early");
    frames(2);
    check($signed(tx_a_offset) == -12'sd280, $sformatf("measured offset %0d", $signed(tx_a_offset)));
    phase_report("A forwards 8 cycles early", 1);

    // ring A back at 1,059 cycles ahead of B, then 1,059 behind, both forwarding
    for (int lead_index = 0; lead_index < 2; lead_index++) begin
      offset_check_on = 1'b0;
      lock_end[0] = cycle;
      frames(1);
      ring_phase[0] = ring_phase[1] + ((lead_index == 0) ? -1059 : 1059);
      ring_base[0] = ring_base[1];
      lock_start[0] = next_ring_start(0, cycle + 10);
      lock_end[0] = -1;
      wait_forwarding(0, 1'b1, "A returns");
      frames(1);
      check(forwarding[0] && forwarding[1], "both should forward at the largest skew");
      check($signed(tx_a_offset) == ((lead_index == 0) ? -12'sd1059 : 12'sd1059), $sformatf("measured offset %0d", $signed(tx_a_offset)));
      offset_check_on = 1'b1;
      offset_checks_before = offset_checks;
      frames(3);
      check(offset_checks > offset_checks_before, "no offset checked at the largest skew");
      arm_message(0, 16);
      phase_report((lead_index == 0) ? "A leads B by 1,059" : "A trails B by 1,059", 2);
    end

    // Ring A's headers jump by 37 in frame n and its counter is loaded at the start of n + 2. A message armed
    // for n + 2 once both have started n + 1 is missed by A and sent on B, so it is dropped without the
    // report, and the timing stays.
    offset_check_on = 1'b0;
    @(negedge clk);
    while (ring_position(0, cycle + 1) != 0) begin
      @(negedge clk);
    end
    ring_base[0] = ring_base[0] + 37;
    frames(1);
    repeat (200) @(negedge clk);
    arm_message(40, 8, 1'b1);
    check(forwarding[0] && forwarding[1], "both should still forward after the counter change");
    check(frame[0] - frame[1] == 16'd37 || frame[0] - frame[1] == 16'd38 || frame[0] - frame[1] == 16'd36, "A did not take the new counter");
    phase_report("counter change, message given up", 0);

    // TX_OFFSET is written 570 while A is dead and B forwards. A comes back 240 cycles ahead of B, and B's
    // ring is lost so that B goes idle at the end of the frame that it started 240 cycles after A's first
    // forwarded one. B then follows A at the offset that A measured.
    lock_end[0] = cycle;
    wait_forwarding(0, 1'b0, "A lost");
    write_offset(570);
    frames(2);
    phase_report("A follows B at 570", 1);
    ring_phase[0] = ring_phase[1] - 240;
    ring_base[0] = ring_base[1];
    lock_start[0] = next_ring_start(0, cycle + 10);
    lock_end[0] = -1;
    @(posedge clk);
    while (!cor_valid[0]) begin
      @(posedge clk);
    end
    lock_end[1] = next_ring_start(1, cycle + 1);
    wait_forwarding(1, 1'b0, "B lost");
    frames(1);
    check($signed(tx_a_offset) == -12'sd240, $sformatf("measured offset %0d at the handover", $signed(tx_a_offset)));
    offset_check_on = 1'b1;
    offset_checks_before = offset_checks;
    frames(5);
    check(offset_checks > offset_checks_before, "no offset checked after the handover");
    phase_report("handover, B follows A", 1);

    // line reset in mid-traffic
    offset_check_on = 1'b0;
    line_reset();
    lock_start[1] = -1;
    frames(2);
    phase_report("after line reset", 1);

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
