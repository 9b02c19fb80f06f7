  // frames seen at the ring ports
  localparam int TRANSMIT_KEPT = 16;
  localparam int TRANSMIT_CHANNELS = 64;
  localparam int TRANSMIT_SLOT_STEP = 32;
  localparam int TRANSMIT_SHORTS = 8;

  // A frame starts 14 cycles before its sync word is on the port. loc_in_ready is registered, so a
  // start shows in the ready sampled 13 cycles ahead of the sampled sync word.
  localparam int READY_LEAD = 13;
  localparam int READY_DELAY = READY_LEAD + 3;

  // Changes are placed in the control words. A frame cut short loses the adds of its last 14 words,
  // which the read stage has left for the next frame, and that is not what these tests judge.
  localparam int TRANSMIT_CUT_WORD = 2250;

  bit transmit_watch = 1'b0;
  bit transmit_judge [2];
  bit transmit_offset_check;
  bit transmit_ready_check;
  int transmit_offset;
  longint transmit_cycle;
  logic [31:0] transmit_previous [2];
  bit transmit_previous_valid;

  int transmit_frames [2];
  longint transmit_start [2][TRANSMIT_KEPT];
  longint transmit_bench_start [2][TRANSMIT_KEPT];
  int transmit_length [2][TRANSMIT_KEPT];
  logic [15:0] transmit_counter [2][TRANSMIT_KEPT];
  bit transmit_idle [2][TRANSMIT_KEPT];
  bit transmit_judged [2][TRANSMIT_KEPT];
  int transmit_hits [2][TRANSMIT_KEPT];
  logic [31:0] transmit_add [2][TRANSMIT_KEPT][TRANSMIT_CHANNELS];
  bit transmit_long_reported [2];

  // forwarded headers that the flywheel has not loaded, and how far they lead the flywheel's counter
  int transmit_unloaded [2][2];
  int transmit_unloaded_step [2];

  int transmit_shorts [2];
  int transmit_short_length [2][TRANSMIT_SHORTS];
  logic [15:0] transmit_short_counter [2][TRANSMIT_SHORTS];

  int offsets_judged;
  int adds_compared;
  int add_mismatches_shown;
  longint ready_judged;

  bit ready_history [64];
  realtime ready_time [64];
  int ready_run;
  realtime ready_run_time;
  logic [15:0] ready_run_counter [2];

  logic [31:0] message_word_sent [16];
  int message_base_sent;
  int message_length_sent;
  int message_arms;
  longint message_armed_at;

  function automatic void transmit_reset();
    for (int ring = 0; ring < 2; ring++) begin
      transmit_frames[ring] = 0;
      transmit_judge[ring] = 1'b0;
      transmit_shorts[ring] = 0;
      transmit_long_reported[ring] = 1'b0;
      transmit_unloaded[ring][0] = -1;
      transmit_unloaded[ring][1] = -1;
      transmit_unloaded_step[ring] = 0;
    end
    transmit_offset_check = 1'b0;
    transmit_ready_check = 1'b0;
    transmit_previous_valid = 1'b0;
    message_length_sent = 0;
    ready_run = 0;
  endfunction

  function automatic int transmit_slot(input int ring, input int back);
    return (transmit_frames[ring] - 1 - back) % TRANSMIT_KEPT;
  endfunction

  function automatic int transmit_current(input int ring);
    if (transmit_frames[ring] == 0) return -1;
    return transmit_slot(ring, 0);
  endfunction

  function automatic bit transmit_loaded(input int ring, input logic [15:0] counter);
    return transmit_unloaded[ring][0] != int'(counter) && transmit_unloaded[ring][1] != int'(counter);
  endfunction

  // The counter a frame goes under in the transmitter, which ties a message: a forwarded header
  // that the flywheel has not loaded leads it by the upstream's change.
  function automatic logic [15:0] transmit_flywheel(input int ring, input int k);
    if (transmit_loaded(ring, transmit_counter[ring][k])) return transmit_counter[ring][k];
    return transmit_counter[ring][k] - 16'(transmit_unloaded_step[ring]);
  endfunction

  // one counter on both rings, started within 2,000 cycles
  function automatic bit transmit_same(input int ring, input int k, input int j);
    longint distance;
    distance = transmit_start[ring][k] - transmit_start[1 - ring][j];
    return transmit_judged[1 - ring][j] && transmit_counter[1 - ring][j] == transmit_counter[ring][k]
           && distance <= 2000 && distance >= -2000 && transmit_loaded(1 - ring, transmit_counter[1 - ring][j]);
  endfunction

  // A transmitter that changes to forwarding may start one counter twice, so an idle frame may
  // follow either start. A whole idle frame with a counter that the other ring did not send at all
  // is wrong too, where the other ring's ports show every frame around it.
  function automatic void transmit_follow(input int ring, input int k);
    int other;
    int j;
    int found;
    int around;
    longint wanted;
    longint nearest;
    longint distance;
    other = 1 - ring;
    if (!transmit_offset_check || !transmit_idle[ring][k] || transmit_length[ring][k] != FRAME_WORDS) return;
    wanted = ring == RING_A ? transmit_start[ring][k] - transmit_offset : transmit_start[ring][k] + transmit_offset;
    found = 0;
    around = 0;
    nearest = 0;
    for (int back = 0; back < TRANSMIT_KEPT && back < transmit_frames[other]; back++) begin
      j = transmit_slot(other, back);
      distance = transmit_start[other][j] - transmit_start[ring][k];
      if (distance >= -FRAME_WORDS && distance <= FRAME_WORDS) begin
        if (!transmit_judged[other][j] || !transmit_loaded(other, transmit_counter[other][j])) return;
        around++;
      end
      if (!transmit_same(ring, k, j)) continue;
      if (ring == RING_A && transmit_idle[other][j] && transmit_length[other][j] == FRAME_WORDS) return;
      if (found == 0) offsets_judged++;
      if (transmit_start[other][j] == wanted) return;
      if (found == 0) nearest = transmit_start[other][j];
      found++;
    end
    if (found > 0) begin
      mismatch($sformatf("frame %04h starts %0d cycles later on ring A than on ring B (%s idle), TX_OFFSET %0d",
                         transmit_counter[ring][k], ring == RING_A ? transmit_start[ring][k] - nearest : nearest - transmit_start[ring][k],
                         ring_name(ring), transmit_offset));
    end else if (around >= 2) begin
      offsets_judged++;
      mismatch($sformatf("ring %s sent idle frame %04h, a counter that ring %s did not send within 2,400 cycles of it",
                         ring_name(ring), transmit_counter[ring][k], ring_name(other)));
    end
  endfunction

  // same local inputs under one counter
  function automatic void transmit_compare(input int ring, input int k);
    int other;
    int j;
    int length;
    int f;
    logic [31:0] word [2];
    other = 1 - ring;
    for (int back = 0; back < TRANSMIT_KEPT && back < transmit_frames[other]; back++) begin
      j = transmit_slot(other, back);
      if (transmit_length[other][j] < 0 || !transmit_same(ring, k, j)) continue;
      length = transmit_length[ring][k] < transmit_length[other][j] ? transmit_length[ring][k] : transmit_length[other][j];
      for (int channel = 0; channel < TRANSMIT_CHANNELS; channel++) begin
        f = word_of(AUDIO_FIRST + TRANSMIT_SLOT_STEP * channel);
        if (f >= length || !table_now[TRANSMIT_SLOT_STEP * channel][SLOT_ADD]) continue;
        adds_compared++;
        word[ring] = transmit_add[ring][k][channel];
        word[other] = transmit_add[other][j][channel];
        if (word[RING_A] === word[RING_B]) continue;
        if (add_mismatches_shown < 4) begin
          add_mismatches_shown++;
          mismatch($sformatf("frame %04h slot %0d adds channel %0d as %08h on ring A and as %08h on ring B",
                             transmit_counter[ring][k], TRANSMIT_SLOT_STEP * channel, channel, word[RING_A], word[RING_B]));
        end else begin
          mismatches++;
        end
      end
    end
  endfunction

  function automatic void transmit_close(input int ring, input longint end_cycle);
    int k;
    int n;
    if (transmit_frames[ring] == 0) return;
    k = transmit_slot(ring, 0);
    transmit_length[ring][k] = int'(end_cycle - transmit_start[ring][k]);
    if (trace && transmit_length[ring][k] != FRAME_WORDS) $display("port %s frame %04h ends after %0d words", ring_name(ring), transmit_counter[ring][k], transmit_length[ring][k]);
    if (!transmit_judged[ring][k]) return;
    if (transmit_length[ring][k] < FRAME_WORDS) begin
      n = transmit_shorts[ring] % TRANSMIT_SHORTS;
      transmit_short_length[ring][n] = transmit_length[ring][k];
      transmit_short_counter[ring][n] = transmit_counter[ring][k];
      transmit_shorts[ring]++;
    end
    if (!transmit_loaded(ring, transmit_counter[ring][k])) return;
    transmit_follow(ring, k);
    transmit_compare(ring, k);
  endfunction

  function automatic void transmit_open(input int ring, input longint start, input logic [31:0] header);
    int k;
    k = transmit_frames[ring] % TRANSMIT_KEPT;
    transmit_frames[ring]++;
    transmit_start[ring][k] = start;
    transmit_bench_start[ring][k] = cycle;
    transmit_length[ring][k] = -1;
    transmit_counter[ring][k] = header[15:0];
    transmit_idle[ring][k] = header[16];
    transmit_judged[ring][k] = transmit_judge[ring];
    transmit_hits[ring][k] = 0;
    transmit_long_reported[ring] = 1'b0;
    for (int channel = 0; channel < TRANSMIT_CHANNELS; channel++) transmit_add[ring][k][channel] = 'x;
    if (trace) $display("port %s frame %04h idle %0d at %0d (%0.1f ns)", ring_name(ring), header[15:0], header[16], start, $realtime);
  endfunction

  function automatic void transmit_word(input int ring, input logic [31:0] word, input longint at);
    int k;
    int f;
    int p;
    int c;
    if (transmit_frames[ring] == 0) return;
    k = transmit_slot(ring, 0);
    f = int'(at - transmit_start[ring][k]);
    if (f >= FRAME_WORDS) begin
      if (transmit_judge[ring] && transmit_judged[ring][k] && !transmit_long_reported[ring]) begin
        mismatch($sformatf("ring %s frame %04h has no sync word 2,400 cycles after its own", ring_name(ring), transmit_counter[ring][k]));
        transmit_long_reported[ring] = 1'b1;
      end
      return;
    end
    p = payload_of(f);
    if (p >= AUDIO_FIRST && p < CONTROL_FIRST && (p - AUDIO_FIRST) % TRANSMIT_SLOT_STEP == 0 && (p - AUDIO_FIRST) / TRANSMIT_SLOT_STEP < TRANSMIT_CHANNELS) begin
      transmit_add[ring][k][(p - AUDIO_FIRST) / TRANSMIT_SLOT_STEP] = word;
    end
    c = p - CONTROL_FIRST;
    if (p >= CONTROL_FIRST && c >= message_base_sent && c < message_base_sent + message_length_sent) begin
      if (word == message_word_sent[c - message_base_sent]) transmit_hits[ring][k]++;
    end
  endfunction

  // parity of the frame in progress, or -1 where the ports do not tell
  function automatic int ready_parity(input int ring, input longint at, output logic [15:0] counter);
    int k;
    counter = '0;
    if (!transmit_judge[ring]) return -1;
    for (int back = 0; back < TRANSMIT_KEPT && back < transmit_frames[ring]; back++) begin
      k = transmit_slot(ring, back);
      if (transmit_start[ring][k] - READY_LEAD <= at) begin
        counter = transmit_counter[ring][k];
        if (!transmit_judged[ring][k] || !transmit_loaded(ring, counter) || at - transmit_start[ring][k] + READY_LEAD >= FRAME_WORDS) return -1;
        return int'(counter[0]);
      end
    end
    return -1;
  endfunction

  function automatic void ready_report();
    if (ready_run == 0) return;
    mismatch($sformatf("loc_in_ready high for %0d cycles from %0.1f ns while ring A sends frame %04h and ring B frame %04h",
                       ready_run, ready_run_time, ready_run_counter[RING_A], ready_run_counter[RING_B]));
    ready_run = 0;
  endfunction

  // Half h is open while both transmitters send frames of the other parity, so ready is low
  // wherever the frames in progress on the two rings differ in parity.
  function automatic void ready_check();
    longint at;
    int parity [2];
    logic [15:0] counter [2];
    at = transmit_cycle - READY_DELAY;
    if (at < 0 || !line_running() || !transmit_ready_check) return;
    for (int ring = 0; ring < 2; ring++) parity[ring] = ready_parity(ring, at, counter[ring]);
    if (parity[RING_A] < 0 || parity[RING_B] < 0) begin
      ready_report();
      return;
    end
    ready_judged++;
    if (ready_history[at % 64] && parity[RING_A] != parity[RING_B]) begin
      if (ready_run > 0 && (counter[RING_A] != ready_run_counter[RING_A] || counter[RING_B] != ready_run_counter[RING_B])) ready_report();
      if (ready_run == 0) begin
        ready_run_time = ready_time[at % 64];
        ready_run_counter = counter;
      end
      ready_run++;
    end else begin
      ready_report();
    end
  endfunction

  always @(posedge clk_line) begin
    logic [31:0] sample [2];
    sample[RING_A] = ring_a_tx_data;
    sample[RING_B] = ring_b_tx_data;
    // a line reset ends the frames on the ports without a sync word, so they are not judged
    if (transmit_watch && !rst_line_n) begin
      for (int ring = 0; ring < 2; ring++) begin
        if (transmit_frames[ring] > 0) transmit_judged[ring][transmit_slot(ring, 0)] = 1'b0;
      end
    end
    if (transmit_watch) begin
      transmit_cycle++;
      ready_history[transmit_cycle % 64] = loc_in_ready;
      ready_time[transmit_cycle % 64] = $realtime;
      if (transmit_previous_valid) begin
        for (int ring = 0; ring < 2; ring++) begin
          if (transmit_previous[ring] == SYNC_WORD && sample[ring][31:17] == '0) begin
            transmit_close(ring, transmit_cycle - 1);
            transmit_open(ring, transmit_cycle - 1, sample[ring]);
          end else if (transmit_previous[ring] == SYNC_WORD && sample[ring] == SYNC_WORD) begin
            // a frame cut to one word has no header, so it ends the frame before it and is not judged
            transmit_close(ring, transmit_cycle - 1);
            transmit_open(ring, transmit_cycle - 1, {15'd0, 1'b1, 16'd0});
            transmit_judged[ring][transmit_slot(ring, 0)] = 1'b0;
          end
          transmit_word(ring, transmit_previous[ring], transmit_cycle - 1);
        end
      end
      transmit_previous = sample;
      transmit_previous_valid = 1'b1;
      ready_check();
    end
  end

  // test steps

  task automatic transmit_begin();
    transmit_reset();
    transmit_cycle = 0;
    transmit_watch = 1'b1;
    transmit_judge[RING_A] = 1'b1;
    transmit_judge[RING_B] = 1'b1;
  endtask

  task automatic transmit_offset_write(input int offset);
    transmit_offset_check = 1'b0;
    reg_write(REG_TX_OFFSET, 32'(offset) & 32'hFFF);
    wait_frames(3);
    transmit_offset = offset;
    transmit_offset_check = 1'b1;
  endtask

  // slot 32k adds channel k
  task automatic transmit_adds(input bit add);
    for (int channel = 0; channel < TRANSMIT_CHANNELS; channel++) begin
      table_write(TRANSMIT_SLOT_STEP * channel / 2, slot_pair(slot_entry(add, 0, 0, channel), 16'h0000));
    end
  endtask

  // a frame with or without the idle mark, just started
  task automatic transmit_wait_kind(input int ring, input bit idle, input int limit_frames);
    longint deadline;
    int k;
    deadline = cycle + longint'(limit_frames) * FRAME_WORDS;
    forever begin
      k = transmit_current(ring);
      if (k >= 0 && transmit_idle[ring][k] == idle && transmit_cycle - transmit_start[ring][k] < 100) break;
      if (cycle >= deadline) begin
        mismatch($sformatf("ring %s sent no frame with idle mark %0d in %0d frames", ring_name(ring), idle, limit_frames));
        break;
      end
      @(posedge clk_line);
    end
  endtask

  // at most one shortened frame per ring and change
  task automatic transmit_shorts_expect(input int since [2], input string name);
    int count;
    int n;
    string text;
    for (int ring = 0; ring < 2; ring++) begin
      count = transmit_shorts[ring] - since[ring];
      if (count <= 1) continue;
      text = "";
      for (int i = since[ring]; i < transmit_shorts[ring] && i < since[ring] + TRANSMIT_SHORTS; i++) begin
        n = i % TRANSMIT_SHORTS;
        if (i > since[ring]) text = {text, ", "};
        text = {text, $sformatf("%04h of %0d words", transmit_short_counter[ring][n], transmit_short_length[ring][n])};
      end
      mismatch($sformatf("ring %s shortened %0d frames for one change (%s): %s", ring_name(ring), count, name, text));
    end
  endtask

  // The upstream restarts a whole number of frames on, at the same phase. The shift is made
  // between two clock edges, after the last word of a frame has been driven.
  task automatic transmit_counter_jump(input int ring, input int frames, output int first);
    do @(negedge clk_line); while (current_word(ring) != FRAME_WORDS - 1);
    ring_shift[ring] += longint'(frames) * FRAME_WORDS;
    first = current_frame(ring) + 1;
  endtask

  // no frame starts show at the port while a dead link is forwarded
  task automatic transmit_ring_dead(input int ring);
    transmit_judge[ring] = 1'b0;
    ring_cut(ring, MODE_ZERO);
    transmit_wait_kind(ring, 1'b1, 8);
    transmit_judge[ring] = 1'b1;
  endtask

  // line reset released at a word of ring A
  task automatic transmit_restart(input int word);
    transmit_judge[RING_A] = 1'b0;
    transmit_judge[RING_B] = 1'b0;
    #(1.7);
    line_reset_assert();
    #(120.0);
    wait_ring_word(RING_A, word % FRAME_WORDS);
    #(1.7);
    line_reset_release();
    wait_cycles(RESET_SETTLE);
    wait_frames(1);
    transmit_judge[RING_A] = 1'b1;
    transmit_judge[RING_B] = 1'b1;
  endtask

  // cycles from transmitter A's idle frame start to its ring's next forwarded start
  function automatic int transmit_idle_lead();
    longint forwarded;
    forwarded = frame_time(current_frame(RING_A) + 2) + HOP_EDGES;
    return int'((forwarded - transmit_bench_start[RING_A][transmit_current(RING_A)]) % FRAME_WORDS);
  endfunction

  // runs

  task automatic run_txstart();
    int offsets [3] = '{131, -900, 0};
    int since [2];
    int lead;
    int first;
    int restart_word;
    power_up(280, 16'h3A00);
    ring_cut(RING_A, MODE_ZERO);
    ring_cut(RING_B, MODE_ZERO);
    output_policy = OUTPUT_RANDOM;
    output_ready_percent = 90;
    transmit_begin();
    transmit_restart(0);
    restart_word = transmit_idle_lead() - TRANSMIT_CUT_WORD + FRAME_WORDS;
    transmit_ready_check = 1'b1;

    // case a, ring A used while B follows the free-running timer
    foreach (offsets[i]) begin
      transmit_restart(restart_word);
      lead = transmit_idle_lead();
      transmit_adds(1'b1);
      transmit_offset_write(offsets[i]);
      since = transmit_shorts;
      ring_restore(RING_A, 1'b0);
      transmit_wait_kind(RING_A, 1'b0, 8);
      wait_frames(4);
      transmit_shorts_expect(since, $sformatf("ring A used, TX_OFFSET %0d", offsets[i]));
      require(lead > TRANSMIT_CUT_WORD - 20 && lead < TRANSMIT_CUT_WORD + 20, $sformatf("idle frames cut at word %0d", lead));
      transmit_ring_dead(RING_A);
    end

    // Case c. Ring B is used two frames before ring A, which leads it by 280 cycles, so that
    // transmitter A follows B's forwarded frames before its own first one starts 6 to 10 cycles
    // ahead of its idle timing, with the counter that idle timing would have given.
    lead = random_range(6, 10);
    transmit_offset_write(lead - 280);
    since = transmit_shorts;
    first = current_frame(RING_B) + 1;
    ring_restore(RING_B, 1'b0);
    offset_known = 1'b0;
    while (current_frame(RING_B) != first + 1) @(posedge clk_line);
    ring_restore(RING_A, 1'b0);
    transmit_wait_kind(RING_B, 1'b0, 8);
    wait_cycles(FRAME_WORDS + 200);
    transmit_shorts_expect(since, "ring B used");
    since = transmit_shorts;
    transmit_wait_kind(RING_A, 1'b0, 8);
    wait_frames(4);
    transmit_shorts_expect(since, $sformatf("ring A used %0d cycles ahead of its idle timing", lead));

    // case b, counter jumps on ring A while B follows
    // The pair at which B changes to idle may still be measured, so the offset is written a frame later.
    transmit_ring_dead(RING_B);
    transmit_offset_check = 1'b0;
    wait_frames(2);
    transmit_offset_write(131);
    for (int step = 0; step < 2; step++) begin
      if (step == 1) transmit_adds(1'b0);
      since = transmit_shorts;
      transmit_counter_jump(RING_A, step == 0 ? 4 : 3, first);
      transmit_unloaded[RING_A][0] = int'(counter_of(first));
      transmit_unloaded[RING_A][1] = int'(counter_of(first + 1));
      wait_frames(6);
      transmit_shorts_expect(since, $sformatf("ring A's counter jumped by %0d", step == 0 ? 4 : 3));
    end
    $display("ports: %0d idle frame starts, %0d adds and %0d ready cycles judged", offsets_judged, adds_compared, ready_judged);
    require(offsets_judged > 20 && adds_compared > 1000 && ready_judged > 100000, "frame offsets, adds and ready cycles judged at the ports");
  endtask

  // mailbox at the ports

  // end of the codeword group that holds the window's last word
  function automatic int message_group_end();
    return (word_of(CONTROL_FIRST + message_base_sent + message_length_sent - 1) / GROUP_WORDS + 1) * GROUP_WORDS;
  endfunction

  function automatic int transmit_words_sent(input int ring, input int k);
    if (transmit_length[ring][k] >= 0) return transmit_length[ring][k];
    return int'(transmit_cycle - transmit_start[ring][k]);
  endfunction

  // The next node takes the window only from groups that decode, so a frame carries the message
  // only once the group that holds its last word has left up to its last parity word.
  function automatic bit message_whole(input int ring, input int k);
    return transmit_start[ring][k] >= message_armed_at && transmit_hits[ring][k] == message_length_sent
           && transmit_words_sent(ring, k) >= message_group_end();
  endfunction

  // first counter carried whole on both rings since the arm, by the transmitters' counters
  function automatic int message_common();
    int j;
    for (int back = TRANSMIT_KEPT - 1; back >= 0; back--) begin
      if (back >= transmit_frames[RING_A]) continue;
      j = transmit_slot(RING_A, back);
      if (!message_whole(RING_A, j)) continue;
      for (int k = 0; k < TRANSMIT_KEPT && k < transmit_frames[RING_B]; k++) begin
        if (message_whole(RING_B, k) && transmit_flywheel(RING_B, k) == transmit_flywheel(RING_A, j)) return int'(transmit_flywheel(RING_A, j));
      end
    end
    return -1;
  endfunction

  function automatic string message_frames_text();
    string text;
    int k;
    int count;
    text = "";
    for (int ring = 0; ring < 2; ring++) begin
      if (ring == RING_B) text = {text, ", "};
      text = {text, "ring ", ring_name(ring), " in"};
      count = 0;
      for (int back = TRANSMIT_KEPT - 1; back >= 0; back--) begin
        if (back >= transmit_frames[ring]) continue;
        k = transmit_slot(ring, back);
        if (!message_whole(ring, k)) continue;
        text = {text, $sformatf(" %04h", transmit_counter[ring][k])};
        count++;
      end
      if (count == 0) text = {text, " none"};
    end
    return text;
  endfunction

  // words sent of a ring's frame since the arm
  function automatic int message_frame_length(input int ring, input logic [15:0] counter);
    int k;
    for (int back = TRANSMIT_KEPT - 1; back >= 0; back--) begin
      if (back >= transmit_frames[ring]) continue;
      k = transmit_slot(ring, back);
      if (transmit_start[ring][k] >= message_armed_at && transmit_counter[ring][k] == counter) return transmit_length[ring][k];
    end
    return -1;
  endfunction

  // window words on a ring's frame since the arm
  function automatic int message_frame_hits(input int ring, input logic [15:0] counter);
    int k;
    for (int back = TRANSMIT_KEPT - 1; back >= 0; back--) begin
      if (back >= transmit_frames[ring]) continue;
      k = transmit_slot(ring, back);
      if (transmit_start[ring][k] >= message_armed_at && transmit_counter[ring][k] == counter) return transmit_hits[ring][k];
    end
    return -1;
  endfunction

  task automatic message_window(input int base, input int length);
    reg_write(REG_MBX_WINDOW, {19'd0, 5'(length), 8'(base)});
    message_base_sent = base;
    message_length_sent = length;
    mbx_base = base;
    mbx_length = length;
  endtask

  // new message, armed; MBX_FRAME[15:0] read just after
  task automatic message_arm(output logic [15:0] frame);
    logic [31:0] data;
    message_arms++;
    for (int i = 0; i < message_length_sent; i++) begin
      message_word_sent[i] = mix(32'hB0 + 32'(message_arms), 32'(seed), 32'(i)) & 32'h7FFFFFFF;
      reg_write(REG_TX_MAILBOX + 13'(4 * i), message_word_sent[i]);
      mbx_words[i] = message_word_sent[i];
    end
    message_word_sent[0][31] = 1'b1;
    mbx_words[0][31] = 1'b1;
    reg_write(REG_IRQ_STATUS, 32'h4);
    message_armed_at = transmit_cycle;
    reg_write(REG_MBX_CONTROL, 32'h1);
    reg_read(REG_MBX_FRAME, data);
    frame = data[15:0];
  endtask

  // STATUS bit 8 clears within six frames, four for the message and two that the bit may lag, and
  // IRQ_STATUS bit 2 is set exactly when both rings carried the message under one counter, which
  // MBX_FRAME then gives
  task automatic message_resolved(input string name, output bit sent);
    logic [31:0] data;
    longint deadline;
    int common;
    deadline = cycle + 6 * FRAME_WORDS;
    sent = 1'b0;
    do begin
      wait_cycles(100);
      reg_read(REG_STATUS, data);
    end while (data !== 'x && data[8] && cycle < deadline);
    if (data === 'x || data[8]) begin
      reg_read(REG_MBX_FRAME, data);
      mismatch($sformatf("%s: STATUS bit 8 still set six frames after the arm, MBX_FRAME %04h, message carried by %s",
                         name, data[15:0], message_frames_text()));
      return;
    end

    // the last window words reach the ports after the transmitters report them
    wait_cycles(100);
    common = message_common();
    reg_read(REG_IRQ_STATUS, data);
    registers_checked++;
    sent = data[2];
    if (data[2] && common < 0) begin
      mismatch($sformatf("%s: IRQ_STATUS bit 2 set, but no frame counter carried the message on both rings (%s)", name, message_frames_text()));
    end else if (!data[2] && common >= 0) begin
      mismatch($sformatf("%s: both rings carried the message in frame %04h, but IRQ_STATUS bit 2 is clear", name, common));
    end else if (common >= 0) begin
      reg_expect(REG_MBX_FRAME, 32'(common), 32'h0000FFFF, {name, ": MBX_FRAME of the message sent"});
    end
    reg_write(REG_IRQ_STATUS, 32'h4);
  endtask

  task automatic run_mbxframe();
    logic [15:0] frame;
    longint arm_cycle;
    bit sent;
    int used;
    int lead;
    int length;
    power_up(200, 16'hC900);
    ring_cut(RING_B, MODE_ZERO);
    transmit_begin();
    message_any_frame = 1'b1;
    message_window(200, 16);
    transmit_wait_kind(RING_A, 1'b0, 8);
    while (!(transmit_counter[RING_A][transmit_current(RING_A)] == transmit_counter[RING_B][transmit_current(RING_B)]
             && transmit_idle[RING_B][transmit_current(RING_B)])) @(posedge clk_line);

    // A forwarding and B idle, one frame for both
    message_arm(frame);
    message_resolved("ring A forwarding, B idle", sent);
    require(sent && message_common() == int'(frame), "message sent on both rings in the armed frame");

    // Case a. Transmitter B follows A 1,000 cycles late, and ring B, 200 cycles behind ring A,
    // becomes used from frame u, whose start cuts B's idle frame u - 1 ahead of the window.
    reg_write(REG_TX_OFFSET, 32'h00000C18);
    wait_frames(3);
    used = current_frame(RING_B) + 5;
    ring_restore(RING_B, 1'b0);
    arm_cycle = frame_time(used - 2) + HOP_EDGES + 1500;
    while (cycle < arm_cycle) @(posedge clk_line);
    message_arm(frame);
    if (frame != counter_of(used - 1)) mismatch($sformatf("MBX_FRAME %04h after an arm while both rings send frame %04h", frame, counter_of(used - 2)));
    message_resolved("frame u - 1 cut on ring B by its first forwarded frame", sent);
    length = message_frame_length(RING_B, frame);
    require(length >= 0 && length < word_of(CONTROL_FIRST + 200), "frame u - 1 cut ahead of the window on ring B");

    // Both transmitters idle on the free-running timer, B at offset 0. Ring A's first used frame
    // starts about 1,000 cycles into the armed frame, while B sends that frame whole.
    ring_cut(RING_A, MODE_ZERO);
    ring_cut(RING_B, MODE_ZERO);
    transmit_restart(0);
    lead = transmit_idle_lead();
    transmit_restart(lead - 1000 + FRAME_WORDS);
    message_window(200, 16);
    lead = transmit_idle_lead();
    used = current_frame(RING_A) + 5;
    ring_restore(RING_A, 1'b0);
    arm_cycle = frame_time(used) + HOP_EDGES - lead - 1200;
    while (cycle < arm_cycle) @(posedge clk_line);
    message_arm(frame);
    message_resolved("armed frame cut on ring A by its first forwarded frame", sent);
    length = message_frame_length(RING_A, frame);
    require(length >= 0 && length < word_of(CONTROL_FIRST + 200), $sformatf("armed frame cut on ring A ahead of its window, %0d cycles in", lead));

    // Case b. After a line reset both transmitters count idle frames from zero, and ring B comes
    // up with a counter 32,768 to 65,535 frames later than theirs.
    ring_cut(RING_A, MODE_ZERO);
    transmit_restart(0);
    message_window(200, 16);
    ring_restore(RING_B, 1'b0);
    transmit_wait_kind(RING_B, 1'b0, 8);
    message_arm(frame);
    message_resolved("ring B forwarding a far counter while A is idle", sent);
    message_any_frame = 1'b0;
  endtask

  // Transmitter B follows A 1,000 cycles late while its ring is down. Ring B then comes up
  // W - 1,400 cycles behind ring A, so its first forwarded frame u cuts B's idle frame u - 1 after
  // W words, in or just past group 8, which holds the whole window. W only grows from one pair to
  // the next, so that ring B is retimed by delaying it while it is down.
  task automatic run_mbxcut();
    localparam int PAIRS = 5;
    int first [PAIRS];
    int cut [PAIRS];
    logic [15:0] frame;
    longint arm_cycle;
    bit sent;
    bit whole;
    int used;
    int length;
    int hits;
    int last_word;
    string name;

    // cut after the window's last word, in the parity, at the last parity word and past the group
    // Element by element, since one simulator left the random entries of such a pattern at zero.
    first[0] = 0;
    first[1] = 8;
    first[2] = 4;
    first[3] = random_range(0, 8);
    first[4] = random_range(0, 8);
    cut[0] = 2144;
    cut[1] = 2152;
    cut[2] = random_range(2153, 2158);
    cut[3] = 2159;
    cut[4] = 2160;

    power_up(cut[0] - 1400, 16'h6E00);
    ring_cut(RING_B, MODE_ZERO);
    transmit_begin();
    message_any_frame = 1'b1;
    transmit_wait_kind(RING_A, 1'b0, 8);

    for (int i = 0; i < PAIRS; i++) begin
      last_word = word_of(CONTROL_FIRST + first[i] + 15);
      whole = cut[i] >= (last_word / GROUP_WORDS + 1) * GROUP_WORDS;

      // The pair at which B changes to idle may still be measured, so TX_OFFSET is written once A
      // has started a frame after it.
      if (i > 0) begin
        transmit_wait_kind(RING_B, 1'b1, 8);
        transmit_judge[RING_B] = 1'b1;
        transmit_wait_kind(RING_A, 1'b0, 2);
        do @(negedge clk_line); while (current_word(RING_B) != FRAME_WORDS - 1);
        ring_shift[RING_B] -= longint'(cut[i] - cut[i - 1]);
      end

      // ring B used from frame u, B idle 1,000 cycles after A
      used = current_frame(RING_B) + 5;
      ring_restore(RING_B, 1'b0);
      name = $sformatf("frame %04h cut on ring B after %0d words, window at control word %0d", counter_of(used - 1), cut[i], first[i]);
      reg_write(REG_TX_OFFSET, 32'h00000C18);
      message_window(first[i], 16);

      // armed while both send u - 2
      arm_cycle = frame_time(used - 2) + HOP_EDGES + 1500;
      while (cycle < arm_cycle) @(posedge clk_line);
      message_arm(frame);
      if (frame != counter_of(used - 1)) mismatch($sformatf("%s: MBX_FRAME %04h after an arm in frame %04h", name, frame, counter_of(used - 2)));

      // ring B down again from frame u + 1, so that it loses lock while the message resolves
      do @(negedge clk_line); while (!(current_frame(RING_B) == used && current_word(RING_B) == FRAME_WORDS - 1));
      transmit_judge[RING_B] = 1'b0;
      ring_cut(RING_B, MODE_ZERO);
      message_resolved(name, sent);
      reg_expect(REG_MBX_FRAME, 32'(frame), 32'h0000FFFF, {name, ": MBX_FRAME of the armed message"});

      // the cut as seen at ring B's port
      length = message_frame_length(RING_B, frame);
      hits = message_frame_hits(RING_B, frame);
      require(length == cut[i] && hits == 16, $sformatf("%s: ring B sent %0d words with %0d window words", name, length, hits));
      if (whole) require(sent && message_common() == int'(frame), {name, ": message sent whole on both rings"});
      else require(message_common() < 0, {name, ": message left whole by ring A alone"});
      $display("mailbox cut: %s, IRQ_STATUS bit 2 %0d", name, sent);
    end
    message_any_frame = 1'b0;
  endtask

  // A window across an upstream counter change. One ring's upstream moves on a whole number of
  // frames at the same phase: the first frame after the change has a header that disagrees with the
  // flywheel, the second agrees with it and loads it, so the frame after that one has the changed
  // counter on every transmitter that follows the ring. The message is armed while both transmitters
  // send the first of the two and is tied to the second, which both send whole. The frame after the
  // tied one starts 14 cycles before the tied frame's last word leaves, and that start is no miss,
  // so a window in the last codeword group (control words 24 to 255) is sent as one in group 8 is.

  // counter of the frame that a ring started after its frame with the given counter, since the arm
  function automatic int message_next_counter(input int ring, input logic [15:0] counter);
    int k;
    for (int back = TRANSMIT_KEPT - 1; back >= 1; back--) begin
      if (back >= transmit_frames[ring]) continue;
      k = transmit_slot(ring, back);
      if (transmit_start[ring][k] >= message_armed_at && transmit_counter[ring][k] == counter) begin
        return int'(transmit_counter[ring][transmit_slot(ring, back - 1)]);
      end
    end
    return -1;
  endfunction

  // A forward change of 2 to 61,000 frames. The bench keeps a ring's received frames in 16 slots by
  // frame number, so a change that would put the next frame in the slot of the one still forwarded
  // is moved on by one.
  function automatic int message_last_jump();
    int jump;
    jump = random_range(2, 61000);
    if ((jump + 1) % HISTORY == 0) jump++;
    return jump;
  endfunction

  // Ring `ring` changes counter by `jump` frames. The other transmitter either follows that ring
  // idle (follows) or forwards its own ring, which keeps the counter.
  task automatic message_last_case(input string name, input int ring, input int jump, input int base, input int length, input bit follows);
    logic [15:0] frame;
    logic [15:0] tied;
    logic [15:0] carried [2];
    logic [15:0] next [2];
    longint deadline;
    bit sent;
    int other;
    int first;
    int k;
    int j;
    int words;
    int hits;
    int after;
    other = 1 - ring;
    message_window(base, length);
    transmit_counter_jump(ring, jump, first);
    transmit_unloaded[ring][0] = int'(counter_of(first));
    transmit_unloaded[ring][1] = int'(counter_of(first + 1));
    transmit_unloaded_step[ring] = jump;

    // the tied frame at the ports: the changed ring's header and the transmitters' counter
    tied = counter_of(first - jump + 1);
    carried[ring] = counter_of(first + 1);
    carried[other] = tied;
    next[ring] = counter_of(first + 2);
    next[other] = follows ? counter_of(first + 2) : tied + 16'd1;

    // armed while both send the frame before the tied one
    deadline = cycle + 2 * FRAME_WORDS;
    forever begin
      k = transmit_current(ring);
      j = transmit_current(other);
      if (k >= 0 && j >= 0 && transmit_counter[ring][k] == counter_of(first) && transmit_counter[other][j] == tied - 16'd1) break;
      if (cycle >= deadline) begin
        mismatch($sformatf("%s: ring %s never sent header %04h while ring %s sent frame %04h", name, ring_name(ring), counter_of(first), ring_name(other), tied - 16'd1));
        return;
      end
      @(posedge clk_line);
    end
    message_arm(frame);
    if (frame != tied) mismatch($sformatf("%s: MBX_FRAME %04h after an arm in frame %04h", name, frame, tied - 16'd1));

    // the ports are judged once both rings have started the frame after the tied one
    message_resolved(name, sent);
    deadline = cycle + 4 * FRAME_WORDS;
    while ((message_next_counter(RING_A, carried[RING_A]) < 0 || message_next_counter(RING_B, carried[RING_B]) < 0) && cycle < deadline) begin
      @(posedge clk_line);
    end
    for (int r = 0; r < 2; r++) begin
      words = message_frame_length(r, carried[r]);
      hits = message_frame_hits(r, carried[r]);
      after = message_next_counter(r, carried[r]);
      require(words == FRAME_WORDS && hits == length,
              $sformatf("%s: ring %s sent the tied frame %04h whole with the window (%0d words, %0d of %0d window words)",
                        name, ring_name(r), carried[r], words, hits, length));
      require(after == int'(next[r]), $sformatf("%s: ring %s followed frame %04h with %04h (seen %0d)", name, ring_name(r), carried[r], next[r], after));
    end
    require(sent && message_common() == int'(tied), $sformatf("%s: message reported sent on both rings in the tied frame %04h", name, tied));
    $display("mailbox last: %s, tied frame %04h, IRQ_STATUS bit 2 %0d", name, tied, sent);
  endtask

  // Pairs of a window in the last group and one in group 8, as the changed ring's transmitter
  // forwards and the other follows it idle later, B 846 cycles after A and A 100 to 1,100 cycles
  // after B, and windows in the last group with both rings forwarding, ring B 100 to 1,000 cycles
  // behind ring A, where the earlier or the later ring changes its counter. Any forward change
  // leaves the next frame's counter two or more past the tied one. The bench's local input window
  // follows the headers at the ports, while the flywheel, which selects the half, has not loaded
  // them, so a header one off the other transmitter's counter must have the flywheel's parity: the
  // changes are of 2 frames or more, and the one that ring B undoes is even.
  task automatic run_mbxlast();
    int skew;
    int delay;
    int jump;
    int low;
    int first;
    skew = random_range(100, 1000);
    delay = 846;
    power_up(skew, 16'hB300);
    ring_cut(RING_B, MODE_ZERO);
    transmit_begin();
    message_any_frame = 1'b1;
    transmit_wait_kind(RING_A, 1'b0, 8);
    transmit_offset_write(-delay);

    // ring A forwarding, transmitter B idle after it
    jump = message_last_jump();
    message_last_case($sformatf("a: A forwarding +%0d frames, B idle %0d later, window 14 from 157 (last group)", jump, delay),
                      RING_A, jump, 157, 14, 1'b1);
    jump = message_last_jump();
    low = random_range(0, 8);
    message_last_case($sformatf("b: A forwarding +%0d frames, B idle %0d later, window 16 from %0d (group 8)", jump, delay, low),
                      RING_A, jump, low, 16, 1'b1);
    jump = message_last_jump();
    message_last_case($sformatf("c: A forwarding +%0d frames, B idle %0d later, window 16 from 240 (last group, to word 255)", jump, delay),
                      RING_A, jump, 240, 16, 1'b1);

    // Both rings forwarding, transmitter B later by the skew. Ring A's changes are made on ring B's
    // upstream too while it is down, at the same phase, so that it comes up on ring A's counter.
    transmit_offset_check = 1'b0;
    do @(negedge clk_line); while (current_word(RING_B) != FRAME_WORDS - 1);
    ring_shift[RING_B] = ring_shift[RING_A] - longint'(skew);
    ring_restore(RING_B, 1'b0);
    transmit_wait_kind(RING_B, 1'b0, 10);
    wait_frames(1);
    jump = 2 * random_range(1, 30500);
    message_last_case($sformatf("f: both forwarding, earlier A +%0d frames, %0d cycles before B, window 14 from 157 (last group)", jump, skew),
                      RING_A, jump, 157, 14, 1'b0);

    // Ring B catches up without a message, and then changes on its own. Ring A's counter comes one
    // past ring B's unloaded headers, and the change is even, so that each of them selects the half
    // of the local input buffer that ring B's flywheel does.
    transmit_counter_jump(RING_B, jump, first);
    transmit_unloaded[RING_B][0] = int'(counter_of(first));
    transmit_unloaded[RING_B][1] = int'(counter_of(first + 1));
    transmit_unloaded_step[RING_B] = jump;
    wait_frames(3);
    jump = message_last_jump();
    message_last_case($sformatf("e: both forwarding, later B +%0d frames, %0d cycles after A, window 14 from 157 (last group)", jump, skew),
                      RING_B, jump, 157, 14, 1'b0);

    // ring B forwarding, transmitter A idle after it
    offset_known = 1'b0;
    transmit_ring_dead(RING_A);
    delay = random_range(100, 1100);
    transmit_offset_write(delay);
    jump = message_last_jump();
    message_last_case($sformatf("d: B forwarding +%0d frames, A idle %0d later, window 14 from 157 (last group)", jump, delay),
                      RING_B, jump, 157, 14, 1'b1);
    jump = message_last_jump();
    low = random_range(0, 8);
    message_last_case($sformatf("d8: B forwarding +%0d frames, A idle %0d later, window 16 from %0d (group 8)", jump, delay, low),
                      RING_B, jump, low, 16, 1'b1);
    message_any_frame = 1'b0;
  endtask

  // Transmitter A's first forwarded frame starts 50 to 500 cycles ahead of B's start of the same
  // counter, and B's ring has just lost lock, so B goes idle at the end of its frame.
  task automatic run_handover();
    logic [31:0] data;
    int since [2];
    int lead;
    int used;
    int offset;
    lead = random_range(50, 500);
    power_up(lead, 16'h5400);
    ring_cut(RING_A, MODE_ZERO);
    transmit_begin();
    transmit_wait_kind(RING_B, 1'b0, 8);
    transmit_offset_write(570);

    // ring A used from frame u, ring B without syncs from u - 3
    since = transmit_shorts;
    used = current_frame(RING_A) + 5;
    ring_restore(RING_A, 1'b0);
    do @(negedge clk_line); while (!(current_frame(RING_B) == used - 4 && current_word(RING_B) == FRAME_WORDS - 1));
    transmit_judge[RING_B] = 1'b0;
    ring_cut(RING_B, MODE_ZERO);
    offset_known = 1'b0;
    transmit_offset_check = 1'b0;
    transmit_wait_kind(RING_A, 1'b0, 8);
    transmit_wait_kind(RING_B, 1'b1, 8);
    transmit_judge[RING_B] = 1'b1;

    // The pair can still be measured at a frame start of A until B has begun a frame idle, so
    // TX_OFFSET is read after that.
    wait_cycles(100);
    transmit_wait_kind(RING_B, 1'b1, 8);
    wait_cycles(100);
    transmit_wait_kind(RING_A, 1'b0, 8);
    reg_read(REG_TX_OFFSET, data);
    offset = int'($signed(data[11:0]));
    $display("TX_OFFSET reads %0d after ring A took over %0d cycles ahead of ring B", offset, lead);
    transmit_offset = offset;
    transmit_offset_check = 1'b1;
    offset_expected = offset;
    offset_known = 1'b1;
    offset_settle = cycle;
    wait_frames(7);
    reg_expect(REG_TX_OFFSET, 32'(offset), 32'h00000FFF, "TX_OFFSET with transmitter B idle since the handover");
    transmit_shorts_expect(since, "handover from ring B to ring A");
    require(offsets_judged >= 5, "idle frame starts of transmitter B after the handover");
  endtask
