`timescale 1ns/1ps

module deskew_equalizer_tb;
  import chiloe_pkg::*;

  localparam realtime LINE_HALF = 4.34;
  localparam int ORIGIN = 3000;
  localparam int COUNTER_BASE = 65530;
  localparam int MERGE_LATENCY = 13;
  localparam int READ_DISTANCE = 8;

  // scenario
  string  scenario;
  int     seed;
  int     run_frames;
  int     skew [2];
  bit     want_up [2];
  int     idle_first [2];
  int     idle_last [2];
  int     fail_percent [2];
  int     jump_from [2];
  int     jump_size [2];
  int     ready_percent;
  longint stall_first;
  longint stall_last;
  int     lost;
  int     dense_delay;
  int     return_skew;
  int     skew_before;

  // clock and reset
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #(LINE_HALF) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic       sweep_active;
  logic [8:0] sweep_address;
  logic       line_ready;

  line_init u_line_init (
    .clk(clk),
    .rst_n(rst_n),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .line_ready(line_ready)
  );

  // corrected streams
  logic        ring_locked [2];
  logic        ring_valid [2];
  logic [11:0] ring_word [2];
  logic [15:0] ring_frame [2];
  logic [31:0] ring_data [2];
  logic        ring_idle [2];
  logic [3:0]  ring_lane_fail [2];
  logic [4:0]  ring_count [2];
  bit          streaming [2];

  function automatic int unsigned mix(input int unsigned ring, input int unsigned frame, input int unsigned group);
    int unsigned value;
    value = 32'h811C9DC5 ^ (ring * 32'h9E3779B1);
    value = (value ^ frame) * 32'h01000193;
    value = (value ^ group) * 32'h01000193;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [3:0] lane_fail_of(input int ring, input int frame, input int group);
    int unsigned value;
    value = mix(ring, frame, group);
    if ((value % 100) < fail_percent[ring]) begin
      return 4'((value >> 8) & 15) | 4'd1;
    end
    return 4'd0;
  endfunction

  function automatic logic [4:0] count_of(input int ring, input int frame, input int group);
    return 5'((mix(ring, frame, group) >> 16) % 17);
  endfunction

  function automatic logic [31:0] data_of(input int ring, input int frame, input int word);
    logic [15:0] counter;
    counter = 16'(COUNTER_BASE + frame);
    if (word == 0) begin
      return 32'h1ACFFC1D;
    end
    return {1'(ring), counter[14:0], 4'h5, 12'(word)};
  endfunction

  function automatic bit idle_of(input int ring, input int frame);
    return (frame >= idle_first[ring]) && (frame <= idle_last[ring]);
  endfunction

  function automatic int popcount(input logic [3:0] lanes);
    return int'(lanes[0]) + int'(lanes[1]) + int'(lanes[2]) + int'(lanes[3]);
  endfunction

  always @(posedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      longint relative;
      int     frame;
      int     word;
      relative = cycle - ORIGIN - skew[ring];
      frame = (relative >= 0) ? int'(relative / FRAME_WORDS) : -1;
      word = (relative >= 0) ? int'(relative % FRAME_WORDS) : 0;

      // a reloaded flywheel counter, as after two headers that agree on a new value
      if (frame >= jump_from[ring]) begin
        frame = frame + jump_size[ring];
      end
      if (!want_up[ring] || !line_ready) begin
        streaming[ring] = 1'b0;
      end else if ((relative >= 0) && (word == 0)) begin
        streaming[ring] = 1'b1;
      end
      ring_locked[ring] <= streaming[ring];
      ring_valid[ring] <= streaming[ring];
      ring_word[ring] <= 12'(word);
      ring_frame[ring] <= 16'(COUNTER_BASE + frame);
      ring_data[ring] <= data_of(ring, frame, word);
      ring_idle[ring] <= (word >= 2) ? idle_of(ring, frame) : 1'($urandom);
      ring_lane_fail[ring] <= lane_fail_of(ring, frame, word / GROUP_WORDS);
      ring_count[ring] <= count_of(ring, frame, word / GROUP_WORDS);
    end
  end

  // slot table copy A, merge side only
  logic [31:0] table_memory [1024];
  logic        table_phase;
  logic        table_read;
  logic [9:0]  table_address;
  logic [31:0] table_data;
  logic        table_request_1;
  logic        table_request_2;
  logic [9:0]  table_address_1;
  logic [9:0]  table_address_2;
  int          group_drops [10];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_phase <= 1'b1;
      table_request_1 <= 1'b0;
      table_request_2 <= 1'b0;
    end else begin
      table_phase <= !table_phase;
      table_request_1 <= table_read;
      table_address_1 <= table_address;
      table_request_2 <= table_request_1;
      table_address_2 <= table_address_1;
      if (table_request_2) begin
        table_data <= table_memory[table_address_2];
      end
    end
  end

  function automatic logic [15:0] slot_entry(input int slot);
    logic [31:0] pair;
    pair = table_memory[slot / 2];
    return (slot % 2 == 1) ? pair[31:16] : pair[15:0];
  endfunction

  // units under test
  logic        eq_write;
  logic [7:0]  eq_channel;
  logic [2:0]  eq_delay;
  logic [31:0] eq_data;
  logic        merge_active;
  logic        merge_frame_start;
  logic [15:0] merge_frame;
  logic [1:0]  merge_rings;
  logic        ctrl_valid;
  logic [7:0]  ctrl_index;
  logic [31:0] ctrl_data;
  logic        ctrl_ok;
  logic        status_a_valid;
  logic [4:0]  status_a_count;
  logic [2:0]  status_a_failed;
  logic        status_b_valid;
  logic [4:0]  status_b_count;
  logic [2:0]  status_b_failed;
  logic        overflow;
  logic        timeline_move;

  deskew_merge u_deskew (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .a_locked(ring_locked[0]),
    .a_valid(ring_valid[0]),
    .a_word(ring_word[0]),
    .a_frame(ring_frame[0]),
    .a_data(ring_data[0]),
    .a_idle(ring_idle[0]),
    .a_lane_fail(ring_lane_fail[0]),
    .a_count(ring_count[0]),
    .b_locked(ring_locked[1]),
    .b_valid(ring_valid[1]),
    .b_word(ring_word[1]),
    .b_frame(ring_frame[1]),
    .b_data(ring_data[1]),
    .b_idle(ring_idle[1]),
    .b_lane_fail(ring_lane_fail[1]),
    .b_count(ring_count[1]),
    .table_phase(table_phase),
    .table_read(table_read),
    .table_address(table_address),
    .table_data(table_data),
    .eq_write(eq_write),
    .eq_channel(eq_channel),
    .eq_delay(eq_delay),
    .eq_data(eq_data),
    .merge_active(merge_active),
    .merge_frame_start(merge_frame_start),
    .merge_frame(merge_frame),
    .merge_rings(merge_rings),
    .ctrl_valid(ctrl_valid),
    .ctrl_index(ctrl_index),
    .ctrl_data(ctrl_data),
    .ctrl_ok(ctrl_ok),
    .status_a_valid(status_a_valid),
    .status_a_count(status_a_count),
    .status_a_failed(status_a_failed),
    .status_b_valid(status_b_valid),
    .status_b_count(status_b_count),
    .status_b_failed(status_b_failed),
    .overflow(overflow),
    .timeline_move(timeline_move)
  );

  logic       loc_out_valid;
  logic       loc_out_ready;
  logic [7:0] loc_out_channel;
  logic [31:0] loc_out_data;
  logic       drop;
  logic [8:0] drop_words;

  equalizer u_equalizer (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .write(eq_write),
    .write_channel(eq_channel),
    .write_delay(eq_delay),
    .write_data(eq_data),
    .merge_active(merge_active),
    .merge_frame_start(merge_frame_start),
    .merge_frame(merge_frame[2:0]),
    .loc_out_valid(loc_out_valid),
    .loc_out_ready(loc_out_ready),
    .loc_out_channel(loc_out_channel),
    .loc_out_data(loc_out_data),
    .drop(drop),
    .drop_words(drop_words)
  );

  always @(posedge clk) begin
    if ((cycle >= stall_first) && (cycle <= stall_last)) begin
      loc_out_ready <= 1'b0;
    end else begin
      loc_out_ready <= (($urandom % 100) < ready_percent);
    end
  end

  // checks, from the first cycle out of reset
  int errors = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    checking <= rst_n;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  typedef struct {
    bit       a_in;
    bit       b_in;
  } group_record_t;

  group_record_t group_records [longint];
  int            frame_groups_a [int];
  int            frame_groups_b [int];

  longint frame_start_cycle = -1;
  int     frame_index = 0;
  int     frame_eq_writes = 0;
  int     frame_eq_expected = 0;
  int     frame_controls = 0;
  bit     frame_whole = 1'b0;
  bit     status_pending = 1'b0;
  bit     pending_a = 1'b0;
  bit     pending_b = 1'b0;
  logic [4:0] pending_a_count;
  logic [2:0] pending_a_failed;
  logic [4:0] pending_b_count;
  logic [2:0] pending_b_failed;
  bit     active_before = 1'b0;
  int     merge_starts = 0;
  int     merge_stops = 0;
  int     overflow_count = 0;
  int     move_count = 0;
  int     first_merge_frame = -1;
  int     latency_min = 1 << 30;
  int     latency_max = 0;

  function automatic int index_of_counter(input logic [15:0] counter);
    return int'(16'(counter - 16'(COUNTER_BASE)));
  endfunction

  function automatic int later_skew();
    return (skew[0] > skew[1]) ? skew[0] : skew[1];
  endfunction

  // a ring that comes up with frame 6 ahead of the timeline joins with it, a later one with frame 7
  function automatic bit lost_ring_ahead();
    return skew[lost] - skew[1 - lost] < READ_DISTANCE;
  endfunction

  function automatic int entry_frame();
    return lost_ring_ahead() ? 6 : 7;
  endfunction

  function automatic int expected_ring(input group_record_t record, input int frame, input int group);
    if (record.a_in && ((lane_fail_of(0, frame, group) == 4'd0) || !record.b_in)) begin
      return 0;
    end
    if (record.b_in) begin
      return 1;
    end
    return -1;
  endfunction

  task automatic check_word(input logic [31:0] value, input int ring, input int frame, input int word, input string what);
    if (value !== data_of(ring, frame, word)) begin
      fail($sformatf("%s word %0d of frame %0d is %h, ring %0d gives %h", what, word, frame, value, ring, data_of(ring, frame, word)));
    end
  endtask

  always @(posedge clk) if (checking) begin
    int            word;
    int            group;
    int            payload;
    int            ring;
    longint        key;
    group_record_t record;

    if (overflow) begin
      overflow_count++;
    end
    if (timeline_move) begin
      move_count++;
    end

    if (merge_active && !active_before) begin
      merge_starts++;
    end
    if (!merge_active && active_before) begin
      merge_stops++;
      frame_whole = 1'b0;
    end
    active_before = merge_active;

    if (merge_frame_start) begin
      if (frame_whole && (frame_start_cycle >= 0)) begin
        if (cycle - frame_start_cycle < FRAME_WORDS) begin
          fail($sformatf("merge frame %0d lasted %0d cycles", frame_index, cycle - frame_start_cycle));
        end
        if (frame_eq_writes != frame_eq_expected) begin
          fail($sformatf("merge frame %0d has %0d dropped words, %0d expected", frame_index, frame_eq_writes, frame_eq_expected));
        end
        if (frame_controls != CONTROL_WORDS) begin
          fail($sformatf("merge frame %0d has %0d control words", frame_index, frame_controls));
        end
        if ((index_of_counter(merge_frame) != frame_index + 1)) begin
          fail($sformatf("merge frame %0d follows %0d", index_of_counter(merge_frame), frame_index));
        end
      end
      if (!merge_active) begin
        fail("frame start while the merge is not active");
      end
      frame_start_cycle = cycle;
      frame_index = index_of_counter(merge_frame);
      if (first_merge_frame < 0) begin
        first_merge_frame = frame_index;
      end
      frame_eq_writes = 0;
      frame_eq_expected = 0;
      frame_controls = 0;
      frame_whole = 1'b1;
      frame_groups_a[frame_index] = 0;
      frame_groups_b[frame_index] = 0;
    end

    word = int'(cycle - frame_start_cycle);
    group = word / GROUP_WORDS;
    payload = word - (GROUP_WORDS - DATA_WORDS) * group;

    // status of a group shows with its first word
    status_pending = status_a_valid || status_b_valid;
    pending_a = status_a_valid;
    pending_b = status_b_valid;
    pending_a_count = status_a_count;
    pending_a_failed = status_a_failed;
    pending_b_count = status_b_count;
    pending_b_failed = status_b_failed;
    if (status_pending) begin
      if (word % GROUP_WORDS != 0) begin
        fail($sformatf("group status at word %0d", word));
      end
      record.a_in = pending_a;
      record.b_in = pending_b;
      group_records[longint'(frame_index) * 16 + group] = record;
      if (pending_a) begin
        frame_groups_a[frame_index]++;
      end
      if (pending_b) begin
        frame_groups_b[frame_index]++;
      end
      if (pending_a && ((pending_a_count !== count_of(0, frame_index, group)) || (int'(pending_a_failed) != popcount(lane_fail_of(0, frame_index, group))))) begin
        fail($sformatf("ring A status of frame %0d group %0d is %0d/%0d", frame_index, group, pending_a_count, pending_a_failed));
      end
      if (pending_b && ((pending_b_count !== count_of(1, frame_index, group)) || (int'(pending_b_failed) != popcount(lane_fail_of(1, frame_index, group))))) begin
        fail($sformatf("ring B status of frame %0d group %0d is %0d/%0d", frame_index, group, pending_b_count, pending_b_failed));
      end
      if (merge_rings !== {pending_b, pending_a}) begin
        fail($sformatf("merge_rings %b, status shows %b%b", merge_rings, pending_b, pending_a));
      end
      frame_eq_expected += group_drops[group];
    end
    key = longint'(frame_index) * 16 + group;
    record.a_in = 1'b0;
    record.b_in = 1'b0;
    if (group_records.exists(key)) begin
      record = group_records[key];
    end
    ring = expected_ring(record, frame_index, group);

    if (eq_write) begin
      int          slot;
      logic [15:0] entry;
      frame_eq_writes++;
      slot = payload - AUDIO_FIRST;
      if ((word % GROUP_WORDS >= DATA_WORDS) || (slot < 0) || (slot >= AUDIO_SLOTS)) begin
        fail($sformatf("dropped word at frame word %0d", word));
      end else begin
        entry = slot_entry(slot);
        if (!entry[SLOT_DROP_BIT] || (eq_channel !== entry[7:0]) || (eq_delay !== entry[10:8])) begin
          fail($sformatf("slot %0d written with channel %0d delay %0d, entry %h", slot, eq_channel, eq_delay, entry));
        end
      end
      if (ring < 0) begin
        fail($sformatf("dropped word in group %0d of frame %0d with no ring in the merge", group, frame_index));
      end else begin
        int latency;
        check_word(eq_data, ring, frame_index, word, "merged");
        // a driven word reaches the inputs one cycle after it is computed
        latency = int'(cycle - (ORIGIN + longint'(frame_index) * FRAME_WORDS + word + later_skew() + 1));
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
    end

    if (ctrl_valid) begin
      frame_controls++;
      if ((word % GROUP_WORDS >= DATA_WORDS) || (payload < CONTROL_FIRST) || (int'(ctrl_index) != payload - CONTROL_FIRST)) begin
        fail($sformatf("control word %0d at frame word %0d", ctrl_index, word));
      end
      if (ring < 0) begin
        if (ctrl_ok) begin
          fail("control word marked good with no ring in the merge");
        end
      end else begin
        check_word(ctrl_data, ring, frame_index, word, "control");
        if (ctrl_ok !== (lane_fail_of(ring, frame_index, group) == 4'd0)) begin
          fail($sformatf("control word %0d of frame %0d has ctrl_ok %b", ctrl_index, frame_index, ctrl_ok));
        end
      end
    end
  end

  // local outputs against the written words
  bit active_before_out = 1'b0;
  int first_merge_frame_out = 0;

  always @(posedge clk) if (checking) begin
    if (merge_frame_start && !active_before_out) begin
      first_merge_frame_out = index_of_counter(merge_frame);
    end
    active_before_out <= merge_active;
  end

  int unsigned expected_words [longint];
  int     period_frame = 0;
  bit     period_open = 1'b0;
  int     period_sent = 0;
  int     period_drops = 0;
  int     last_channel = 0;
  bit     valid_before = 1'b0;
  bit     ready_before = 1'b0;
  logic [7:0]  channel_before;
  logic [31:0] data_before;
  longint inactive_since = 0;
  int     sent_words = 0;
  int     sent_nonzero = 0;
  int     dropped_words = 0;
  int     drop_events = 0;
  int     delay_seen [8];
  int     output_offset_min = 1 << 30;
  int     output_offset_max = 0;

  always @(posedge clk) if (checking) begin
    if (eq_write) begin
      int target;
      target = index_of_counter(merge_frame) + 1 + ((eq_delay == 3'd7) ? 6 : int'(eq_delay));
      expected_words[longint'(target) * 256 + eq_channel] = eq_data;
      delay_seen[eq_delay]++;
    end
    if (merge_active && !active_before_out) begin
      expected_words.delete();
      period_open = 1'b0;
    end

    if (drop) begin
      period_drops += int'(drop_words);
      dropped_words += int'(drop_words);
      drop_events++;
    end

    if (valid_before && !ready_before) begin
      if (!loc_out_valid || (loc_out_channel !== channel_before) || (loc_out_data !== data_before)) begin
        fail("offered word changed before it was taken");
      end
    end
    if (loc_out_valid && !valid_before && (loc_out_channel == 8'd0) && (frame_start_cycle >= 0)) begin
      int offset;
      offset = int'(cycle - frame_start_cycle);
      if (offset < output_offset_min) begin
        output_offset_min = offset;
      end
      if (offset > output_offset_max) begin
        output_offset_max = offset;
      end
    end
    if (loc_out_valid && !valid_before && !merge_active && (cycle - inactive_since > 8)) begin
      fail("word offered while the merge is not active");
    end
    if (!line_ready && loc_out_valid) begin
      fail("word offered during the sweep");
    end

    if (loc_out_valid && loc_out_ready) begin
      begin
        longint      key;
        int unsigned expected;
        if (loc_out_channel == 8'd0) begin
          if (period_open) begin
            if (period_sent + period_drops != 256) begin
              fail($sformatf("frame %0d sent %0d words and dropped %0d", period_frame, period_sent, period_drops));
            end
            period_frame++;
          end else begin
            period_frame = first_merge_frame_out;
          end
          period_open = 1'b1;
          period_sent = 0;
          period_drops = 0;
        end else if (int'(loc_out_channel) != last_channel + 1) begin
          fail($sformatf("channel %0d follows %0d", loc_out_channel, last_channel));
        end
        last_channel = int'(loc_out_channel);
        period_sent++;
        sent_words++;
        key = longint'(period_frame) * 256 + loc_out_channel;
        expected = expected_words.exists(key) ? expected_words[key] : 0;
        if (loc_out_data !== expected) begin
          fail($sformatf("output frame %0d channel %0d is %h, %h expected", period_frame, loc_out_channel, loc_out_data, expected));
        end
        if (expected != 0) begin
          sent_nonzero++;
        end
      end
    end

    if (merge_active) begin
      inactive_since = cycle;
    end
    valid_before = loc_out_valid;
    ready_before = loc_out_ready;
    channel_before = loc_out_channel;
    data_before = loc_out_data;
  end

  // table read phase
  always @(posedge clk) begin
    if (checking && table_read && table_phase) begin
      fail("merge table read in a phase 1 cycle");
    end
  end

  // expectations per scenario
  task automatic expect_count(input string what, input int value, input int low, input int high);
    if ((value < low) || (value > high)) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", what, value, low, high));
    end
  endtask

  task automatic expect_groups(input int first, input int last, input int ring, input int low, input int high);
    for (int frame = first; frame <= last; frame++) begin
      int value;
      value = -1;
      if (ring == 0 && frame_groups_a.exists(frame)) begin
        value = frame_groups_a[frame];
      end
      if (ring == 1 && frame_groups_b.exists(frame)) begin
        value = frame_groups_b[frame];
      end
      if ((value < low) || (value > high)) begin
        fail($sformatf("ring %s in %0d groups of merge frame %0d, expected %0d to %0d", (ring == 0) ? "A" : "B", value, frame, low, high));
      end
    end
  endtask

  task automatic wait_frames(input int frames);
    repeat (frames * FRAME_WORDS) @(posedge clk);
  endtask

  task automatic set_up(input int ring, input bit up, input int frame, input int word);
    wait (cycle == ORIGIN + longint'(frame) * FRAME_WORDS + word + skew[ring]);
    want_up[ring] = up;
  endtask

  // a new table lands in the control words of a merge frame, where the merge reads no entry
  task automatic change_table(input int merge_index, input bit drops);
    wait (merge_active && (frame_index == merge_index) && (cycle - frame_start_cycle == 2200));
    fill_table(drops);
  endtask

  task automatic fill_table(input bit drops);
    for (int slot = 0; slot < GROUPS; slot++) begin
      group_drops[slot] = 0;
    end
    for (int word = 0; word < 1024; word++) begin
      logic [15:0] even;
      logic [15:0] odd;
      even = {1'($urandom), 1'(drops && (($urandom % 8) == 0)), 3'd0, 3'($urandom), 8'($urandom)};
      odd = {1'($urandom), 1'(drops && (($urandom % 8) == 0)), 3'd0, 3'($urandom), 8'($urandom)};

      // every slot drops with one delay, so the writes crowd the bank being read
      if (drops && (dense_delay >= 0)) begin
        even[SLOT_DROP_BIT] = 1'b1;
        odd[SLOT_DROP_BIT] = 1'b1;
        even[10:8] = 3'(dense_delay);
        odd[10:8] = 3'(dense_delay);
      end
      table_memory[word] = {odd, even};
    end
    for (int slot = 0; slot < AUDIO_SLOTS; slot++) begin
      if (slot_entry(slot)[SLOT_DROP_BIT]) begin
        group_drops[(slot + AUDIO_FIRST) / DATA_WORDS]++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "skew";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("skew_a=%d", skew[0])) begin
      skew[0] = 0;
    end
    if (!$value$plusargs("skew_b=%d", skew[1])) begin
      skew[1] = 0;
    end
    if (!$value$plusargs("dense=%d", dense_delay)) begin
      dense_delay = -1;
    end
    if (!$value$plusargs("lost=%d", lost)) begin
      lost = 1;
    end
    run_frames = 30;
    want_up[0] = 1'b0;
    want_up[1] = 1'b0;
    idle_first[0] = -1;
    idle_last[0] = -2;
    idle_first[1] = -1;
    idle_last[1] = -2;
    fail_percent[0] = 15;
    fail_percent[1] = 15;
    jump_from[0] = 1 << 30;
    jump_from[1] = 1 << 30;
    jump_size[0] = 0;
    jump_size[1] = 0;
    ready_percent = 90;
    stall_first = -1;
    stall_last = -1;
    fill_table(1'b1);

    repeat (20) @(posedge clk);
    rst_n = 1'b1;

    case (scenario)
      // both rings from the start at the given skew
      "skew": begin
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        wait_frames(run_frames + 2);
      end

      // the later ring is lost in mid-frame and comes back at the skew given by +return_b
      "reference_loss": begin
        if (!$value$plusargs("return=%d", return_skew)) begin
          return_skew = skew[lost];
        end
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        skew_before = skew[lost];
        set_up(lost, 1'b0, 10, 1200);
        wait_frames(4);
        skew[lost] = return_skew;
        want_up[lost] = 1'b1;
        wait_frames(18);
      end

      // one ring alone for six frames, then the other
      "late_lock": begin
        want_up[1 - lost] = 1'b1;
        set_up(lost, 1'b1, 6, 0);
        wait_frames(19);
      end

      // the ring in the merge turns idle with the frame in which the other ring, just up, enters
      "takeover": begin
        want_up[1 - lost] = 1'b1;
        idle_first[1 - lost] = entry_frame();
        idle_last[1 - lost] = 1000;
        set_up(lost, 1'b1, 6, 0);
        wait_frames(14);
      end

      // ring A carries idle frames 10 to 15, ring B fails often
      "idle": begin
        idle_first[0] = 10;
        idle_last[0] = 15;
        fail_percent[1] = 40;
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        wait_frames(26);
      end

      // only an idle ring is locked, then the other ring comes up
      "idle_only": begin
        idle_first[0] = 0;
        idle_last[0] = 1000;
        want_up[0] = 1'b1;
        set_up(1, 1'b1, 8, 0);
        wait_frames(15);
      end

      // both rings lost, then back, so the merge stops and restarts
      "restart": begin
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        set_up(0, 1'b0, 10, 700);
        want_up[1] = 1'b0;
        wait_frames(3);
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        wait_frames(17);
      end

      // the counter of the later ring jumps by five frames, so it leaves and the merge restarts on the other ring
      "counter_jump": begin
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        jump_from[0] = 10;
        jump_size[0] = 5;
        wait_frames(23);
      end

      // the output stalls across a frame boundary
      "backpressure": begin
        ready_percent = 70;
        want_up[0] = 1'b1;
        want_up[1] = 1'b1;
        // 200 cycles into the output frame that starts at control word 0 of merge frame 12, up to 200 cycles past its end
        stall_first = ORIGIN + 12 * FRAME_WORDS + later_skew() + MERGE_LATENCY + 2128 + 200;
        stall_last = stall_first + 2400;
        change_table(16, 1'b1);
        change_table(22, 1'b0);
        wait_frames(12);
      end

      default: begin
        fail({"unknown scenario ", scenario});
      end
    endcase

    // checks per scenario
    case (scenario)
      "skew": begin
        int lead;
        lead = skew[0] - skew[1];
        lead = (lead < 0) ? -lead : lead;
        expect_count("merge starts", merge_starts, 1, 1);
        expect_count("first merge frame", first_merge_frame, 0, 0);
        expect_count("timeline moves", move_count, 0, 0);
        if (lead <= 1047) begin
          expect_count("overflows", overflow_count, 0, 0);
          expect_groups(first_merge_frame, first_merge_frame + run_frames - 4, 0, 10, 10);
          expect_groups(first_merge_frame, first_merge_frame + run_frames - 4, 1, 10, 10);
          expect_count("latency", latency_max, MERGE_LATENCY, MERGE_LATENCY);
        end else begin
          expect_count("overflows", overflow_count, 1, 1);
          expect_groups(first_merge_frame, first_merge_frame + run_frames - 4, (skew[0] < skew[1]) ? 0 : 1, 0, 0);
          expect_groups(first_merge_frame, first_merge_frame + run_frames - 4, (skew[0] < skew[1]) ? 1 : 0, 10, 10);
        end
      end
      "reference_loss": begin
        expect_count("merge starts", merge_starts, 1, 1);
        expect_count("merge stops", merge_stops, 0, 0);
        expect_groups(11, 14, 1 - lost, 10, 10);
        expect_groups(11, 13, lost, 0, 0);
        expect_groups(18, 28, 1 - lost, 10, 10);
        if (skew[lost] - skew[1 - lost] > 1047) begin
          expect_count("overflows", overflow_count, 1, 1);
          expect_count("timeline moves", move_count, 0, 0);
          expect_groups(18, 28, lost, 0, 0);
        end else begin
          expect_count("overflows", overflow_count, 0, 0);
          expect_groups(18, 28, lost, 10, 10);
          expect_count("timeline moves", move_count, (skew[lost] - skew_before >= 8) ? 1 : 0, (skew[lost] - skew_before >= 8) ? 1 : 0);
        end
      end
      "late_lock": begin
        expect_count("merge starts", merge_starts, 1, 1);
        expect_count("first merge frame", first_merge_frame, 4, 4);
        expect_count("timeline moves", move_count, lost_ring_ahead() ? 0 : 1, lost_ring_ahead() ? 0 : 1);
        expect_count("overflows", overflow_count, 0, 0);
        expect_groups(4, entry_frame() - 1, lost, 0, 0);
        expect_groups(entry_frame(), 22, lost, 10, 10);
        expect_groups(9, 22, 0, 10, 10);
        expect_groups(9, 22, 1, 10, 10);
      end
      "idle": begin
        expect_count("merge stops", merge_stops, 0, 0);
        expect_count("overflows", overflow_count, 0, 0);
        expect_groups(10, 15, 0, 0, 0);
        expect_groups(3, 9, 0, 10, 10);
        expect_groups(17, 22, 0, 10, 10);
        expect_groups(3, 22, 1, 10, 10);
      end
      "idle_only": begin
        expect_count("merge starts", merge_starts, 1, 1);
        expect_count("first merge frame", first_merge_frame, 12, 12);
        expect_groups(12, 20, 0, 0, 0);
        expect_groups(12, 20, 1, 10, 10);
      end
      "restart": begin
        expect_count("merge starts", merge_starts, 2, 2);
        expect_count("merge stops", merge_stops, 1, 1);
        expect_groups(16, 26, 0, 10, 10);
        expect_groups(16, 26, 1, 10, 10);
      end
      "counter_jump": begin
        expect_count("merge starts", merge_starts, 2, 2);
        expect_count("merge stops", merge_stops, 1, 1);
        expect_count("overflows", overflow_count, 3, 3);
        expect_groups(1, 9, 0, 10, 10);
        expect_groups(1, 9, 1, 0, 0);
        expect_groups(12, 20, 0, 0, 0);
        expect_groups(12, 20, 1, 10, 10);
      end
      "takeover": begin
        expect_count("merge starts", merge_starts, 1, 1);
        expect_count("merge stops", merge_stops, 0, 0);
        expect_count("overflows", overflow_count, 0, 0);
        expect_count("timeline moves", move_count, lost_ring_ahead() ? 0 : 1, lost_ring_ahead() ? 0 : 1);
        expect_groups(4, entry_frame() - 1, 1 - lost, 10, 10);
        expect_groups(entry_frame(), 16, 1 - lost, 0, 0);
        expect_groups(4, entry_frame() - 1, lost, 0, 0);
        expect_groups(entry_frame(), 16, lost, 10, 10);
      end
      "backpressure": begin
        expect_count("drop events", drop_events, 1, 3);
        expect_groups(2, 24, 0, 10, 10);
      end
      default: begin
      end
    endcase

    expect_count("words sent", sent_words, 256, 1 << 30);
    expect_count("nonzero words sent", sent_nonzero, 1, 1 << 30);
    $display("RESULT scenario=%s skew_a=%0d skew_b=%0d starts=%0d stops=%0d overflows=%0d moves=%0d first_frame=%0d latency=%0d..%0d channel0=%0d..%0d sent=%0d nonzero=%0d dropped=%0d in %0d events delays=%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0d errors=%0d",
             scenario, skew[0], skew[1], merge_starts, merge_stops, overflow_count, move_count, first_merge_frame,
             latency_min, latency_max, output_offset_min, output_offset_max, sent_words, sent_nonzero, dropped_words, drop_events,
             delay_seen[0], delay_seen[1], delay_seen[2], delay_seen[3], delay_seen[4], delay_seen[5], delay_seen[6], delay_seen[7], errors);
    if (errors == 0) begin
      $display("PASS %s", scenario);
    end else begin
      $display("FAIL %s", scenario);
    end
    $finish;
  end

endmodule
