`timescale 1ns/1ps

module equalizer_stream_tb;
  import chiloe_pkg::*;

  localparam realtime LINE_HALF = 4.34;
  localparam int CHANNELS = 256;
  localparam int AUDIO_LAST = AUDIO_FIRST + AUDIO_SLOTS - 1;

  // case
  string  table_kind;
  string  channel_kind;
  int     slots;
  int     delay;
  int     frames;
  int     first_frame;
  int     ready_percent;
  int     stall_frame;
  int     stall_cycles;
  int     hold_frame;
  int     hold_cycles;
  int     stop_frame;
  int     seed;
  bit     strict;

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

  // merged stream as the merge presents it, driven on the falling edge
  logic        write = 1'b0;
  logic [7:0]  write_channel = 8'd0;
  logic [2:0]  write_delay = 3'd0;
  logic [31:0] write_data = 32'd0;
  logic        merge_active = 1'b0;
  logic        merge_frame_start = 1'b0;
  logic [15:0] merge_frame = 16'd0;

  logic        loc_out_valid;
  logic        loc_out_ready = 1'b0;
  logic [7:0]  loc_out_channel;
  logic [31:0] loc_out_data;
  logic        drop;
  logic [8:0]  drop_words;

  equalizer u_equalizer (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .line_ready(line_ready),
    .sweep_active(sweep_active),
    .sweep_address(sweep_address),
    .write(write),
    .write_channel(write_channel),
    .write_delay(write_delay),
    .write_data(write_data),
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

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int unsigned mix(input int unsigned frame, input int unsigned slot, input int unsigned salt);
    int unsigned value;
    value = 32'h811C9DC5 ^ (salt * 32'h9E3779B1);
    value = (value ^ frame) * 32'h01000193;
    value = (value ^ slot) * 32'h01000193;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    return value ^ (value >> 13);
  endfunction

  // slot entries, with a new random table in every frame
  function automatic bit dropped(input int frame, input int slot);
    if (table_kind == "random") begin
      return (mix(frame, slot, seed) % AUDIO_SLOTS) < slots;
    end
    return slot < slots;
  endfunction

  function automatic int delay_of(input int frame, input int slot);
    if (table_kind == "random") begin
      return (mix(frame, slot, seed + 1) >> 4) % 8;
    end
    return (delay < 0) ? slot % 8 : delay;
  endfunction

  // "spread" walks all channels, "quarter" keeps to channels 4k, "one" is channel 0
  function automatic int channel_of(input int frame, input int slot);
    if (table_kind == "random") begin
      return (mix(frame, slot, seed + 2) >> 8) % CHANNELS;
    end
    if (channel_kind == "quarter") begin
      return (4 * slot) % CHANNELS;
    end
    if (channel_kind == "one") begin
      return 0;
    end
    return slot % CHANNELS;
  endfunction

  // payload index of a frame word, or -1 for parity
  function automatic int payload_of(input int word);
    if ((word % GROUP_WORDS) >= DATA_WORDS) begin
      return -1;
    end
    return (word / GROUP_WORDS) * DATA_WORDS + (word % GROUP_WORDS);
  endfunction

  // words each frame's stream must carry
  int unsigned expected_words [longint];

  // merge timeline
  longint frame_start_cycle [int];
  int     merge_runs = 0;
  int     run_first [2];
  int     run_last [2];

  task automatic send_frame(input int frame);
    frame_start_cycle[frame] = cycle + 1;
    for (int word = 0; word < FRAME_WORDS; word++) begin
      int payload;
      int slot;
      payload = payload_of(word);
      slot = payload - AUDIO_FIRST;
      merge_active <= 1'b1;
      merge_frame_start <= (word == 0);
      if (word == 0) begin
        merge_frame <= 16'(frame);
      end
      write <= 1'b0;
      if ((payload >= AUDIO_FIRST) && (payload <= AUDIO_LAST) && dropped(frame, slot)) begin
        int target;
        int unsigned data;
        target = frame + 1 + ((delay_of(frame, slot) == 7) ? 6 : delay_of(frame, slot));
        data = mix(frame, slot, 7) | 32'd1;
        write <= 1'b1;
        write_channel <= 8'(channel_of(frame, slot));
        write_delay <= 3'(delay_of(frame, slot));
        write_data <= data;
        expected_words[longint'(target) * CHANNELS + channel_of(frame, slot)] = data;
      end
      @(negedge clk);
      if ((frame == stop_frame) && (word == 700)) begin
        break;
      end
    end
    write <= 1'b0;
    merge_frame_start <= 1'b0;
  endtask

  task automatic run_merge(input int first, input int count);
    run_first[merge_runs] = first;
    run_last[merge_runs] = first + count - 1;
    merge_runs++;
    for (int frame = first; frame < first + count; frame++) begin
      send_frame(frame);
      if ((frame == stop_frame) || (frame == first + count - 1)) begin
        run_last[merge_runs - 1] = frame;
        break;
      end
      if (frame == hold_frame) begin
        repeat (hold_cycles) @(negedge clk);
      end
    end
    merge_active <= 1'b0;
  endtask

  // output port
  always @(negedge clk) begin
    // from 200 cycles into the stream that starts at the first control word of the stall frame
    if ((stall_frame >= 0) && frame_start_cycle.exists(stall_frame) && (cycle >= frame_start_cycle[stall_frame] + 2328)
        && (cycle < frame_start_cycle[stall_frame] + 2328 + stall_cycles)) begin
      loc_out_ready <= 1'b0;
    end else begin
      loc_out_ready <= (($urandom % 100) < ready_percent);
    end
  end

  // streams
  int     stream_frame = 0;
  bit     stream_open = 1'b0;
  int     stream_sent = 0;
  int     stream_drops = 0;
  int     streams_whole = 0;
  int     streams_cut = 0;
  int     drop_events = 0;
  int     dropped_words = 0;
  int     sent_nonzero = 0;
  int     finish_first = 0;
  int     finish_last = 0;
  int     finish_max = 0;
  bit     active_before = 1'b0;
  bit     valid_before = 1'b0;
  bit     ready_before = 1'b0;
  logic [7:0]  channel_before;
  logic [31:0] data_before;
  longint inactive_since = 0;

  function automatic void close_stream();
    if (stream_sent + stream_drops != CHANNELS) begin
      fail($sformatf("frame %0d sent %0d words and dropped %0d", stream_frame, stream_sent, stream_drops));
    end
    if (stream_sent == CHANNELS) begin
      streams_whole++;
    end else begin
      streams_cut++;
      if (strict) begin
        fail($sformatf("frame %0d sent %0d of 256 words", stream_frame, stream_sent));
      end
    end
  endfunction

  always @(posedge clk) if (line_ready) begin
    // the memory is cleared when the merge stops, and the stream in progress ends uncounted
    if (!merge_active && active_before) begin
      expected_words.delete();
      stream_open = 1'b0;
    end
    if (merge_active && !active_before) begin
      stream_open = 1'b0;
      stream_frame = run_first[merge_runs - 1] - 1;
    end

    if (drop) begin
      stream_drops += int'(drop_words);
      dropped_words += int'(drop_words);
      drop_events++;
    end

    if (valid_before && !ready_before) begin
      if (!loc_out_valid || (loc_out_channel !== channel_before) || (loc_out_data !== data_before)) begin
        fail("offered word changed before it was taken");
      end
    end
    if (loc_out_valid && !valid_before && !merge_active && (cycle - inactive_since > 8)) begin
      fail("word offered while the merge is not active");
    end

    if (loc_out_valid && loc_out_ready) begin
      longint      key;
      int unsigned expected;
      if (loc_out_channel == 8'd0) begin
        if (stream_open) begin
          close_stream();
        end
        stream_frame++;
        stream_open = 1'b1;
        stream_sent = 0;
        stream_drops = 0;
      end else if (stream_open && (int'(loc_out_channel) != stream_sent)) begin
        fail($sformatf("channel %0d follows %0d", loc_out_channel, stream_sent - 1));
      end
      if (stream_open) begin
        stream_sent++;
        key = longint'(stream_frame) * CHANNELS + loc_out_channel;
        expected = expected_words.exists(key) ? expected_words[key] : 0;
        if (loc_out_data !== expected) begin
          fail($sformatf("frame %0d channel %0d is %h, %h expected", stream_frame, loc_out_channel, loc_out_data, expected));
        end
        if (expected != 0) begin
          sent_nonzero++;
        end
        // last word against the first control word of the frame before, where the stream may start
        if ((loc_out_channel == 8'(CHANNELS - 1)) && frame_start_cycle.exists(stream_frame - 1)) begin
          int finish;
          finish = int'(cycle - frame_start_cycle[stream_frame - 1]) - 2128;
          if (finish_first == 0) begin
            finish_first = finish;
          end
          finish_last = finish;
          if (finish > finish_max) begin
            finish_max = finish;
          end
        end
      end
    end

    if (merge_active) begin
      inactive_since = cycle;
    end
    active_before = merge_active;
    valid_before = loc_out_valid;
    ready_before = loc_out_ready;
    channel_before = loc_out_channel;
    data_before = loc_out_data;
  end

  initial begin
    if (!$value$plusargs("table=%s", table_kind)) table_kind = "first";
    if (!$value$plusargs("channels=%s", channel_kind)) channel_kind = "spread";
    if (!$value$plusargs("slots=%d", slots)) slots = 2048;
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    if (!$value$plusargs("frames=%d", frames)) frames = 40;
    if (!$value$plusargs("first=%d", first_frame)) first_frame = 65531;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("stall_frame=%d", stall_frame)) stall_frame = -1;
    if (!$value$plusargs("stall=%d", stall_cycles)) stall_cycles = 0;
    if (!$value$plusargs("hold_frame=%d", hold_frame)) hold_frame = -1;
    if (!$value$plusargs("hold=%d", hold_cycles)) hold_cycles = 0;
    if (!$value$plusargs("stop_frame=%d", stop_frame)) stop_frame = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    strict = (ready_percent == 100) && (stall_frame < 0);
    void'($urandom(seed));

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait (line_ready);
    repeat (37) @(negedge clk);

    // a stop clears the memory, and the merge may start again 1,023 cycles later
    run_merge(first_frame, frames);
    if (stop_frame >= 0) begin
      repeat (1500) @(negedge clk);
      run_merge(stop_frame + 5, frames - (stop_frame - first_frame) - 1);
    end
    repeat (600) @(posedge clk);
    if (stream_open && (stream_sent == CHANNELS)) begin
      close_stream();
      stream_open = 1'b0;
    end

    // every frame of every run has had its stream, but the last, which the stop leaves uncounted
    begin
      int streams_expected;
      streams_expected = 0;
      for (int run = 0; run < merge_runs; run++) begin
        streams_expected += run_last[run] - run_first[run];
      end
      if (strict && (streams_whole < streams_expected)) begin
        fail($sformatf("%0d whole streams, %0d expected", streams_whole, streams_expected));
      end
      if (strict && (drop_events != 0)) begin
        fail($sformatf("%0d drops with %0d words", drop_events, dropped_words));
      end
    end
    if (sent_nonzero == 0) begin
      fail("no dropped word was sent");
    end

    $display("RESULT table=%s slots=%0d delay=%0d channels=%s ready=%0d frames=%0d whole=%0d cut=%0d drops=%0d/%0d nonzero=%0d finish=%0d/%0d/%0d errors=%0d",
             table_kind, slots, delay, channel_kind, ready_percent, frames, streams_whole, streams_cut, drop_events, dropped_words,
             sent_nonzero, finish_first, finish_last, finish_max, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
