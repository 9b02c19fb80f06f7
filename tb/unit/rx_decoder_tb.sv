`timescale 1ns/1ps

module rx_decoder_tb;
  import chiloe_pkg::*;

  // word driven at a falling edge, captured in the port register at the next
  // rising edge, registered at the outputs LATENCY cycles after that
  localparam int LATENCY = 306;
  localparam int OUTPUT_DELAY = LATENCY + 1;
  localparam int MAX_WORDS = 80000;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [31:0] rx_data;
  logic        locked;
  logic        cor_valid;
  logic [11:0] cor_word;
  logic [15:0] cor_frame;
  logic [31:0] cor_data;
  logic        cor_idle;
  logic [3:0]  cor_lane_fail;
  logic [4:0]  cor_count;
  logic        header_mismatch;

  rx_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .locked(locked),
    .cor_valid(cor_valid),
    .cor_word(cor_word),
    .cor_frame(cor_frame),
    .cor_data(cor_data),
    .cor_idle(cor_idle),
    .cor_lane_fail(cor_lane_fail),
    .cor_count(cor_count),
    .header_mismatch(header_mismatch)
  );

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.68;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // random numbers, xorshift so that a seed repeats on every simulator
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  // field arithmetic and the reference encoder
  function automatic logic [7:0] gf_times(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  logic [7:0] generator [0:8];
  logic [7:0] alpha_power [0:7];

  task automatic build_generator();
    logic [7:0] next [0:8];
    alpha_power[0] = 8'h01;
    for (int j = 1; j < 8; j++) begin
      alpha_power[j] = gf_times(alpha_power[j - 1], 8'h02);
    end
    for (int i = 0; i < 9; i++) begin
      generator[i] = (i == 0) ? 8'h01 : 8'h00;
    end
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 9; i++) begin
        next[i] = gf_times(generator[i], alpha_power[j]);
        if (i > 0) begin
          next[i] = next[i] ^ generator[i - 1];
        end
      end
      for (int i = 0; i < 9; i++) begin
        generator[i] = next[i];
      end
    end
  endtask

  // stream under test: clean words, words as sent, true frame position
  logic [31:0] clean_words [MAX_WORDS];
  logic [31:0] sent_words [MAX_WORDS];
  int          true_position [MAX_WORDS];
  int          true_frame [MAX_WORDS];
  int          stream_words;
  int          stream_start;

  task automatic encode_frame(int first, logic [15:0] counter, logic idle);
    logic [7:0] remainder [0:7];
    logic [7:0] feedback;
    logic [31:0] word;
    for (int f = 0; f < FRAME_WORDS; f++) begin
      if (f == 0) begin
        word = SYNC_WORD;
      end else if (f == 1) begin
        word = {15'd0, idle, counter};
      end else begin
        word = next_random();
      end
      clean_words[first + f] = word;
    end
    for (int g = 0; g < GROUPS; g++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < 8; i++) begin
          remainder[i] = 8'h00;
        end
        for (int o = 0; o < DATA_WORDS; o++) begin
          feedback = clean_words[first + g * GROUP_WORDS + o][8 * lane +: 8] ^ remainder[7];
          for (int i = 7; i > 0; i--) begin
            remainder[i] = remainder[i - 1] ^ gf_times(feedback, generator[i]);
          end
          remainder[0] = gf_times(feedback, generator[0]);
        end
        for (int i = 0; i < 8; i++) begin
          clean_words[first + g * GROUP_WORDS + DATA_WORDS + i][8 * lane +: 8] = remainder[7 - i];
        end
      end
    end
  endtask

  // frames is the number of whole frames after the partial first one
  logic [15:0] frame_counter [0:63];
  logic        frame_idle [0:63];

  task automatic build_stream(int frames, int start_offset);
    int base;
    stream_start = start_offset;
    for (int frame = 0; frame <= frames; frame++) begin
      base = frame * FRAME_WORDS;
      encode_frame(base, frame_counter[frame], frame_idle[frame]);
    end
    stream_words = (frames + 1) * FRAME_WORDS - start_offset;
    for (int n = 0; n < stream_words; n++) begin
      clean_words[n] = clean_words[n + start_offset];
      sent_words[n] = clean_words[n];
      true_position[n] = (n + start_offset) % FRAME_WORDS;
      true_frame[n] = (n + start_offset) / FRAME_WORDS;
    end
  endtask

  function automatic int word_index(int frame, int position);
    return frame * FRAME_WORDS + position - stream_start;
  endfunction

  // error injection
  task automatic add_symbol_errors(int frame, int group, int lane, int count, int parity_errors);
    int offsets [$];
    int offset;
    logic [7:0] value;
    int index;
    while (offsets.size() < count) begin
      if (offsets.size() < parity_errors) begin
        offset = DATA_WORDS + random_below(GROUP_WORDS - DATA_WORDS);
      end else begin
        offset = random_below(GROUP_WORDS);
      end
      index = word_index(frame, group * GROUP_WORDS + offset);
      if (!(offset inside {offsets}) && sent_words[index][8 * lane +: 8] == clean_words[index][8 * lane +: 8]) begin
        offsets.push_back(offset);
      end
    end
    foreach (offsets[i]) begin
      index = word_index(frame, group * GROUP_WORDS + offsets[i]);
      value = 8'(1 + random_below(255));
      sent_words[index][8 * lane +: 8] = sent_words[index][8 * lane +: 8] ^ value;
    end
  endtask

  task automatic flip_sync_bits(int frame, int bits);
    int chosen [$];
    int bit_index;
    int index;
    index = word_index(frame, 0);
    while (chosen.size() < bits) begin
      bit_index = random_below(32);
      if (!(bit_index inside {chosen})) begin
        chosen.push_back(bit_index);
      end
    end
    foreach (chosen[i]) begin
      sent_words[index][chosen[i]] = ~sent_words[index][chosen[i]];
    end
  endtask

  function automatic int symbol_errors(int frame, int group, int lane);
    int errors;
    int index;
    errors = 0;
    for (int o = 0; o < GROUP_WORDS; o++) begin
      index = word_index(frame, group * GROUP_WORDS + o);
      if (sent_words[index][8 * lane +: 8] != clean_words[index][8 * lane +: 8]) begin
        errors++;
      end
    end
    return errors;
  endfunction

  // framer reference, word by word as the words enter the port register
  localparam int MODEL_SEARCH = 0;
  localparam int MODEL_VERIFY = 1;
  localparam int MODEL_LOCKED = 2;

  int model_state;
  int model_syncs;
  int model_misses;
  int model_position;
  bit expect_locked [MAX_WORDS];
  int expect_position [MAX_WORDS];

  function automatic bit near_sync(logic [31:0] word);
    int distance;
    distance = 0;
    for (int i = 0; i < 32; i++) begin
      if (word[i] != SYNC_WORD[i]) begin
        distance++;
      end
    end
    return distance <= 2;
  endfunction

  task automatic reset_model();
    model_state = MODEL_SEARCH;
    model_syncs = 0;
    model_misses = 0;
    model_position = FRAME_WORDS - 1;
  endtask

  task automatic model_word(int n);
    bit hit;
    bit due;
    hit = near_sync(sent_words[n]);
    due = (model_position == FRAME_WORDS - 1);
    if (model_state == MODEL_SEARCH && hit) begin
      model_position = 0;
    end else begin
      model_position = (model_position + 1) % FRAME_WORDS;
    end
    case (model_state)
      MODEL_SEARCH: begin
        if (hit) begin
          model_state = MODEL_VERIFY;
          model_syncs = 1;
        end
      end
      MODEL_VERIFY: begin
        if (due) begin
          if (!hit) begin
            model_state = MODEL_SEARCH;
          end else if (model_syncs == 2) begin
            model_state = MODEL_LOCKED;
            model_misses = 0;
          end else begin
            model_syncs++;
          end
        end
      end
      default: begin
        if (due) begin
          if (hit) begin
            model_misses = 0;
          end else if (model_misses == 3) begin
            model_state = MODEL_SEARCH;
          end else begin
            model_misses++;
          end
        end
      end
    endcase
    expect_locked[n] = (model_state == MODEL_LOCKED);
    expect_position[n] = model_position;
  endtask

  // results
  int failures;
  int checked_words;
  int checked_groups;
  int lanes_by_errors [0:8];
  int failed_by_errors [0:8];
  int miscorrected_by_errors [0:8];
  int mismatch_pulses;
  int lock_rises;
  int lock_falls;
  int first_valid_frame;
  int frame_of_output [$];
  logic [15:0] counter_of_output [$];

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %s (cycle word %0d)", message, cor_word);
    end
  endtask

  // output checker
  int          cycle;
  int          reset_cycle;
  int          lost_until;
  logic [31:0] group_out [0:GROUP_WORDS-1];
  int          group_words;
  logic [3:0]  group_fail;
  logic [4:0]  group_count;
  bit          fly_loaded;
  bit          fly_seen;
  bit          fly_reload;
  logic [15:0] fly_value;
  logic [15:0] fly_next;
  bit          fly_mismatch;
  bit          frame_idle_mark;
  bit          previous_locked;

  task automatic clear_flywheel();
    fly_loaded = 1'b0;
    fly_seen = 1'b0;
    fly_reload = 1'b0;
    fly_mismatch = 1'b0;
  endtask

  function automatic bit is_codeword(int lane);
    logic [7:0] syndrome;
    for (int j = 0; j < 8; j++) begin
      syndrome = 8'h00;
      for (int o = 0; o < GROUP_WORDS; o++) begin
        syndrome = gf_times(syndrome, alpha_power[j]) ^ group_out[o][8 * lane +: 8];
      end
      if (syndrome != 8'h00) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_group(int last_index);
    int first_index;
    int errors;
    int changed;
    int expected_count;
    logic [7:0] out_byte;
    logic [7:0] sent_byte;
    logic [7:0] clean_byte;
    first_index = last_index - (GROUP_WORDS - 1);
    expected_count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      errors = 0;
      changed = 0;
      for (int o = 0; o < GROUP_WORDS; o++) begin
        out_byte = group_out[o][8 * lane +: 8];
        sent_byte = sent_words[first_index + o][8 * lane +: 8];
        clean_byte = clean_words[first_index + o][8 * lane +: 8];
        if (sent_byte != clean_byte) begin
          errors++;
        end
        if (out_byte != sent_byte) begin
          changed++;
        end
      end
      lanes_by_errors[errors]++;
      if (errors <= 4) begin
        if (group_fail[lane]) begin
          fail($sformatf("lane %0d with %0d errors reported as failed", lane, errors));
        end
        for (int o = 0; o < GROUP_WORDS; o++) begin
          if (group_out[o][8 * lane +: 8] != clean_words[first_index + o][8 * lane +: 8]) begin
            fail($sformatf("lane %0d offset %0d not corrected (%0d errors)", lane, o, errors));
            break;
          end
        end
      end else if (group_fail[lane]) begin
        failed_by_errors[errors]++;
        if (changed != 0) begin
          fail($sformatf("failed lane %0d was changed in %0d symbols", lane, changed));
        end
      end else begin
        miscorrected_by_errors[errors]++;
        if (!is_codeword(lane) || changed > 4) begin
          fail($sformatf("lane %0d passed as decoded but is no codeword within four symbols", lane));
        end
      end
      if (!group_fail[lane]) begin
        expected_count += changed;
      end
    end
    if (32'(group_count) != expected_count) begin
      fail($sformatf("corrected count %0d, expected %0d", group_count, expected_count));
    end
    checked_groups++;
  endtask

  task automatic check_outputs();
    int n;
    int position;
    logic [15:0] header;
    n = cycle - OUTPUT_DELAY;

    if (!rst_n) begin
      if (cycle > reset_cycle + 1) begin
        if (locked || cor_valid || cor_word != 0 || cor_frame != 0 || cor_data != 0 || cor_idle || cor_lane_fail != 0 || cor_count != 0 || header_mismatch) begin
          fail("outputs not cleared in reset");
        end
      end
      clear_flywheel();
      group_words = 0;
      return;
    end

    if ($isunknown({locked, cor_valid, cor_word, cor_frame, cor_idle, cor_lane_fail, cor_count, header_mismatch})) begin
      fail("control output unknown after reset");
    end

    if (locked && !previous_locked) begin
      lock_rises++;
    end
    if (!locked && previous_locked) begin
      lock_falls++;
    end
    previous_locked = locked;

    if (n >= stream_words) begin
      return;
    end

    if (n < 0 || n < lost_until || !expect_locked[n]) begin
      if (locked || cor_valid || cor_idle || header_mismatch) begin
        fail("lock, valid, idle or mismatch outside lock");
      end
      clear_flywheel();
      group_words = 0;
      return;
    end

    checked_words++;
    position = expect_position[n];
    if (position != true_position[n]) begin
      fail("reference framer locked on a false position");
    end
    if (!locked) begin
      fail("lock missing");
    end
    if (32'(cor_word) != position) begin
      fail($sformatf("word index %0d, expected %0d", cor_word, position));
    end

    // group status and data
    if (position % GROUP_WORDS == 0) begin
      group_words = 0;
      group_fail = cor_lane_fail;
      group_count = cor_count;
    end else if (cor_lane_fail != group_fail || cor_count != group_count) begin
      fail("group status changed inside the group");
    end
    group_out[position % GROUP_WORDS] = cor_data;
    group_words++;
    if (position % GROUP_WORDS == GROUP_WORDS - 1 && group_words == GROUP_WORDS) begin
      check_group(n);
    end

    // flywheel reference
    if (position == 0) begin
      if (fly_reload) begin
        fly_value = fly_next;
      end else begin
        fly_value = fly_value + 16'd1;
      end
      fly_loaded = fly_loaded || fly_reload;
      fly_reload = 1'b0;
    end
    if (cor_valid != fly_loaded) begin
      fail($sformatf("valid %0d, expected %0d", cor_valid, fly_loaded));
    end
    if (fly_loaded && cor_frame != fly_value) begin
      fail($sformatf("frame counter %0d, expected %0d", cor_frame, fly_value));
    end
    if (position == 0 && cor_valid) begin
      frame_of_output.push_back(true_frame[n]);
      counter_of_output.push_back(cor_frame);
      if (first_valid_frame < 0) begin
        first_valid_frame = true_frame[n];
      end
    end
    if (position == 1) begin
      header = cor_data[15:0];
      frame_idle_mark = cor_data[HEADER_IDLE_BIT];
      fly_mismatch = (cor_lane_fail == 4'd0) && fly_loaded && (header != fly_value);
      fly_reload = (cor_lane_fail == 4'd0) && fly_seen && (header == fly_next);
      fly_seen = (cor_lane_fail == 4'd0);
      if (cor_lane_fail == 4'd0) begin
        fly_next = header + 16'd1;
      end
    end
    if (header_mismatch != (position == 2 && fly_mismatch)) begin
      fail("header mismatch pulse");
    end
    if (header_mismatch) begin
      mismatch_pulses++;
    end
    if (cor_idle != (fly_loaded && position >= 2 && frame_idle_mark)) begin
      fail("idle mark");
    end
  endtask

  // driver
  task automatic run_stream(int reset_at, int reset_length);
    int n;
    int hold;
    n = 0;
    hold = 0;
    cycle = 0;
    reset_model();
    while (n < stream_words + OUTPUT_DELAY + 8) begin
      @(negedge clk);
      if (reset_at >= 0 && n == reset_at && hold == 0) begin
        rst_n = 1'b0;
        reset_cycle = cycle;
        hold = reset_length;
        lost_until = n + 1;
      end
      if (hold > 0) begin
        hold--;
        if (hold == 0) begin
          rst_n = 1'b1;
          reset_model();
        end
      end
      check_outputs();
      if (n < stream_words) begin
        rx_data = sent_words[n];
        if (rst_n) begin
          model_word(n);
        end else begin
          expect_locked[n] = 1'b0;
          expect_position[n] = 0;
        end
      end else begin
        rx_data = next_random();
      end
      n++;
      cycle++;
    end
  endtask

  // tests
  string test_name;
  int    seed;

  task automatic default_headers(int frames, int first_counter);
    for (int frame = 0; frame <= frames; frame++) begin
      frame_counter[frame] = 16'(first_counter + frame);
      frame_idle[frame] = 1'b0;
    end
  endtask

  task automatic test_correct();
    int frames;
    int errors;
    frames = 14;
    default_headers(frames, 16'hFFF8);
    frame_idle[9] = 1'b1;
    frame_idle[10] = 1'b1;
    build_stream(frames, 1 + random_below(FRAME_WORDS - 2));
    flip_sync_bits(6, 1);
    flip_sync_bits(7, 2);
    flip_sync_bits(11, 5);
    for (int frame = 5; frame <= frames; frame++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int lane = 0; lane < 4; lane++) begin
          errors = random_below(5 - symbol_errors(frame, group, lane));
          add_symbol_errors(frame, group, lane, errors, (frame % 3 == 0) ? errors : random_below(errors + 1));
        end
      end
    end
    run_stream(-1, 0);
    if (first_valid_frame != 5) begin
      fail($sformatf("first valid frame %0d, expected 5", first_valid_frame));
    end
    if (lanes_by_errors[4] == 0 || lanes_by_errors[0] == 0) begin
      fail("error mix did not cover 0 and 4 errors");
    end
  endtask

  task automatic test_uncorrectable();
    int frames;
    int errors;
    frames = 12;
    default_headers(frames, 500);
    build_stream(frames, 1 + random_below(FRAME_WORDS - 2));
    for (int frame = 5; frame <= frames; frame++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int lane = 0; lane < 4; lane++) begin
          errors = random_below(9);
          add_symbol_errors(frame, group, lane, errors, random_below(errors + 1));
        end
      end
    end
    run_stream(-1, 0);
    if (failed_by_errors[5] + failed_by_errors[6] + failed_by_errors[7] + failed_by_errors[8] == 0) begin
      fail("no lane failed");
    end
  endtask

  task automatic test_lock();
    int frames;
    int candidate;
    frames = 26;
    default_headers(frames, 1000);
    build_stream(frames, 1500);
    // a false sync in the partial first frame holds the search off frame 1
    candidate = word_index(0, 2000);
    sent_words[candidate] = SYNC_WORD ^ 32'h0000_0101;
    flip_sync_bits(5, 2);
    flip_sync_bits(6, 3);
    flip_sync_bits(7, 3);
    flip_sync_bits(8, 4);
    flip_sync_bits(10, 3);
    flip_sync_bits(11, 3);
    flip_sync_bits(12, 3);
    flip_sync_bits(13, 6);
    // lost at 13, candidate 14, miss 15, candidate 16, lock at 18
    flip_sync_bits(15, 3);
    add_symbol_errors(20, 0, 2, 4, 1);
    run_stream(-1, 0);
    if (lock_rises != 2 || lock_falls != 1) begin
      fail($sformatf("lock rose %0d and fell %0d times, expected 2 and 1", lock_rises, lock_falls));
    end
    if (first_valid_frame != 6) begin
      fail($sformatf("first valid frame %0d, expected 6", first_valid_frame));
    end
    if (!(20 inside {frame_of_output}) || (19 inside {frame_of_output})) begin
      fail("valid after relock is not from frame 20");
    end
  endtask

  task automatic test_flywheel();
    int frames;
    frames = 19;
    default_headers(frames, 16'hFFFB);
    // one stray header, then a consistent jump of the upstream counter
    frame_counter[8] = 16'h1234;
    for (int frame = 11; frame <= frames; frame++) begin
      frame_counter[frame] = 16'(16'h4000 + frame);
    end
    // a stray header inside a failed group 0, then the counter one behind,
    // which must not load from the header before the failed one
    frame_counter[15] = 16'h7777;
    for (int frame = 16; frame <= frames; frame++) begin
      frame_counter[frame] = 16'(16'h4000 + frame - 1);
    end
    frame_idle[16] = 1'b1;
    build_stream(frames, 2399);
    add_symbol_errors(15, 0, 0, 7, 0);
    add_symbol_errors(15, 0, 1, 7, 0);
    run_stream(-1, 0);
    for (int i = 0; i < frame_of_output.size(); i++) begin
      int frame;
      logic [15:0] expected;
      frame = frame_of_output[i];
      if (frame <= 12) begin
        expected = 16'(16'hFFFB + frame);
      end else if (frame <= 17) begin
        expected = 16'(16'h4000 + frame);
      end else begin
        expected = 16'(16'h4000 + frame - 1);
      end
      if (counter_of_output[i] != expected) begin
        fail($sformatf("frame %0d carried counter %h, expected %h", frame, counter_of_output[i], expected));
      end
    end
    if (frame_of_output.size() != frames - 4) begin
      fail($sformatf("%0d valid frames, expected %0d", frame_of_output.size(), frames - 4));
    end
    if (mismatch_pulses != 5) begin
      fail($sformatf("%0d mismatch pulses, expected 5", mismatch_pulses));
    end
  endtask

  // The link goes dead at a frame boundary and the upstream comes back at another phase, its
  // first sync jump words after the fourth missing one was due. A jump below a group length
  // cuts the group in progress when lock is lost.
  task automatic test_restart();
    int frames;
    int jump;
    int dead_first;
    int resume;
    if (!$value$plusargs("jump=%d", jump)) begin
      jump = 1 + random_below(GROUP_WORDS - 1);
    end
    frames = 8;
    default_headers(frames, 300);
    build_stream(frames, 1 + random_below(FRAME_WORDS - 2));

    dead_first = stream_words;
    resume = dead_first + 3 * FRAME_WORDS + jump;
    for (int n = dead_first; n < resume; n++) begin
      clean_words[n] = '0;
      sent_words[n] = '0;
      true_position[n] = (n - dead_first) % FRAME_WORDS;
      true_frame[n] = frames + 1 + (n - dead_first) / FRAME_WORDS;
    end

    for (int frame = 0; frame < frames; frame++) begin
      encode_frame(resume + frame * FRAME_WORDS, 16'(4000 + frame), 1'b0);
    end
    stream_words = resume + frames * FRAME_WORDS;
    for (int n = resume; n < stream_words; n++) begin
      sent_words[n] = clean_words[n];
      true_position[n] = (n - resume) % FRAME_WORDS;
      true_frame[n] = frames + 5 + (n - resume) / FRAME_WORDS;
    end

    run_stream(-1, 0);
    if (lock_rises != 2 || lock_falls != 1) begin
      fail($sformatf("lock rose %0d and fell %0d times, expected 2 and 1", lock_rises, lock_falls));
    end
    if (mismatch_pulses != 3) begin
      fail($sformatf("%0d mismatch pulses for the dead frames, expected 3", mismatch_pulses));
    end
    if (!((frames + 9) inside {frame_of_output}) || ((frames + 8) inside {frame_of_output})) begin
      fail("valid after relock is not from the fifth new sync");
    end
    $display("jump %0d words", jump);
  endtask

  task automatic test_reset();
    int frames;
    int errors;
    frames = 14;
    default_headers(frames, 77);
    build_stream(frames, 100);
    for (int frame = 2; frame <= frames; frame++) begin
      for (int group = 0; group < GROUPS; group++) begin
        errors = random_below(5);
        add_symbol_errors(frame, group, random_below(4), errors, 0);
      end
    end
    run_stream(word_index(7, 1100), 5);
    if (lock_rises != 2 || lock_falls != 1) begin
      fail($sformatf("lock rose %0d and fell %0d times, expected 2 and 1", lock_rises, lock_falls));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "correct";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ 32'(seed);
    build_generator();
    failures = 0;
    checked_words = 0;
    checked_groups = 0;
    mismatch_pulses = 0;
    lock_rises = 0;
    lock_falls = 0;
    first_valid_frame = -1;
    lost_until = 0;
    reset_cycle = 0;
    previous_locked = 1'b0;
    fly_value = '0;
    fly_next = '0;
    frame_idle_mark = 1'b0;
    clear_flywheel();
    for (int i = 0; i < 9; i++) begin
      lanes_by_errors[i] = 0;
      failed_by_errors[i] = 0;
      miscorrected_by_errors[i] = 0;
    end

    scan_en = 1'b0;
    rx_data = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    case (test_name)
      "correct": test_correct();
      "uncorrectable": test_uncorrectable();
      "lock": test_lock();
      "flywheel": test_flywheel();
      "reset": test_reset();
      "restart": test_restart();
      default: fail({"unknown test ", test_name});
    endcase

    $display("test %s seed %0d: %0d words and %0d groups checked, %0d mismatch pulses", test_name, seed, checked_words, checked_groups, mismatch_pulses);
    for (int i = 0; i < 9; i++) begin
      if (lanes_by_errors[i] != 0) begin
        $display("  %0d symbol errors: %0d lanes, %0d failed, %0d miscorrected", i, lanes_by_errors[i], failed_by_errors[i], miscorrected_by_errors[i]);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (checked_groups == 0) begin
      fail("nothing checked");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(10ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
