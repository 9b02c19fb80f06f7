  // loc_out streams as taken at the port
  typedef logic [31:0] stream_words_t [CHANNELS];

  bit port_log_on = 1'b0;
  stream_words_t port_words [$];
  int port_taken [$];
  longint port_begin [$];
  longint port_end [$];
  longint port_offered [$];
  int port_waits [$];
  stream_words_t port_open_words;
  int port_open_taken;
  longint port_open_begin;
  longint port_open_end;
  longint port_open_offered;
  int port_open_waits;
  bit port_open = 1'b0;
  int port_waiting = 0;

  function automatic void port_log_close();
    if (!port_open) return;
    port_words.push_back(port_open_words);
    port_taken.push_back(port_open_taken);
    port_begin.push_back(port_open_begin);
    port_end.push_back(port_open_end);
    port_offered.push_back(port_open_offered);
    port_waits.push_back(port_open_waits);
    port_open = 1'b0;
  endfunction

  function automatic void port_log_clear();
    port_words.delete();
    port_taken.delete();
    port_begin.delete();
    port_end.delete();
    port_offered.delete();
    port_waits.delete();
    port_open = 1'b0;
  endfunction

  // cycles an offered word waited for loc_out_ready
  always @(posedge clk_line) begin
    if (port_log_on && loc_out_valid && !loc_out_ready) port_waiting++;
    if (port_log_on && loc_out_valid && loc_out_ready) begin
      if (loc_out_channel == 8'd0) begin
        port_log_close();
        port_open = 1'b1;
        port_open_begin = cycle;
        port_open_offered = cycle - port_waiting;
        port_open_taken = 0;
        port_open_waits = 0;
        for (int c = 0; c < CHANNELS; c++) port_open_words[c] = '0;
      end
      if (port_open) begin
        port_open_words[loc_out_channel] = loc_out_data;
        port_open_taken++;
        port_open_waits += port_waiting;
        port_open_end = cycle;
        if (loc_out_channel == 8'(CHANNELS - 1)) port_log_close();
      end
      port_waiting = 0;
    end
  end

  // sync words sent on each ring, with the word after them
  // A frame cut to one word is followed by a second sync word in place of its header.
  bit tx_log_on = 1'b0;
  longint tx_sync_cycle [2][$];
  logic [31:0] tx_sync_header [2][$];
  logic [31:0] tx_word_previous [2];

  always @(posedge clk_line) begin
    logic [31:0] word [2];
    word[RING_A] = ring_a_tx_data;
    word[RING_B] = ring_b_tx_data;
    for (int ring = 0; ring < 2; ring++) begin
      if (tx_log_on && tx_word_previous[ring] == SYNC_WORD && (word[ring][31:17] == '0 || word[ring] == SYNC_WORD)) begin
        tx_sync_cycle[ring].push_back(cycle - 1);
        tx_sync_header[ring].push_back(word[ring]);
      end
      tx_word_previous[ring] = word[ring];
    end
  end

  // frame whose slots 0 to count - 1, from either ring, a logged stream carries on its first channels
  function automatic int stream_source(input int index, input int first, input int last, input int count);
    bit same;
    for (int m = first; m <= last; m++) begin
      for (int ring = 0; ring < 2; ring++) begin
        same = 1'b1;
        for (int c = 0; c < count; c++) begin
          if (port_words[index][c] != audio_word(ring, m, c)) same = 1'b0;
        end
        if (same) return m;
      end
    end
    return -1;
  endfunction

  function automatic bit stream_zero(input int index, input int from);
    for (int c = from; c < CHANNELS; c++) begin
      if (port_words[index][c] != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string ordinal(input int index);
    case (index)
      0: return "first";
      1: return "second";
      default: return "third";
    endcase
  endfunction

  task automatic run_mergestart();
    int skews [4] = '{0, 117, -230, 290};
    int skew;
    int first;
    int index;
    int source;
    longint start;
    power_up(0, 16'h0A00);
    port_log_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      skew = skews[phase];

      // both rings lock in the same frame, the earlier one's first sync 650 cycles after the release
      restart_with_skew(skew, real'(FRAME_WORDS - 650 + (skew < 0 ? skew : 0)));
      port_log_clear();
      first = current_frame(RING_A) + 1;
      for (int ring = 0; ring < 2; ring++) begin
        start = longint'(first) * FRAME_WORDS - ring_shift[ring];
        require(start > line_release_cycle + 2 + SWEEP_CYCLES + 32 && start - FRAME_WORDS < line_release_cycle,
                $sformatf("ring %s starts its first frame after the sweep", ring_name(ring)));
      end

      // frames 3, 4 and 5 with 1, 2 and 4 corrections, slots 0 to 63 to channels 0 to 63
      for (int ring = 0; ring < 2; ring++) begin
        force_errors(ring, first + 3, 3, 1, 1, 1'b0);
        force_errors(ring, first + 4, 3, 1, 2, 1'b0);
        force_errors(ring, first + 5, 3, 1, 4, 1'b0);
      end
      for (int w = 0; w < 32; w++) table_write(w, slot_pair(slot_entry(0, 1, 0, 2 * w), slot_entry(0, 1, 0, 2 * w + 1)));
      while (!(current_frame(RING_A) == first + 7 && current_word(RING_A) >= 1200)) @(posedge clk_line);
      for (int ring = 0; ring < 2; ring++) begin
        require(!frame_early[ring][(first + 3) % KEPT] && !frame_late[ring][(first + 3) % KEPT]
                && frame_early[ring][(first + 4) % KEPT] && frame_late[ring][(first + 4) % KEPT],
                $sformatf("ring %s used from its fifth sync", ring_name(ring)));
      end

      // counters of the merge from frame 4
      reg_expect(REG_CORRECTED_A, 32'd6, '1, $sformatf("CORRECTED_A after frames 3 to 5 with 1, 2 and 4 corrections, skew %0d", skew));
      reg_expect(REG_CORRECTED_B, 32'd6, '1, $sformatf("CORRECTED_B after frames 3 to 5 with 1, 2 and 4 corrections, skew %0d", skew));

      // frame 4 first at loc_out, then 5 and 6
      index = -1;
      for (int i = 0; i < port_words.size() && index < 0; i++) begin
        if (!stream_zero(i, 0)) index = i;
      end
      if (index < 0) begin
        mismatch($sformatf("skew %0d: no loc_out stream with data up to frame 7", skew));
        continue;
      end
      for (int k = 0; k < 3 && index + k < port_words.size(); k++) begin
        source = stream_source(index + k, first, first + 7, 64);
        if (source != first + 4 + k || !stream_zero(index + k, 64)) begin
          mismatch($sformatf("skew %0d: the %s loc_out stream with data carries %s, expected the slots of frame %0d (frames counted from the first sync, both rings used from frame 4)",
                             skew, ordinal(k), source < 0 ? "the slots of no frame" : $sformatf("the slots of frame %0d", source - first), 4 + k));
        end
      end
    end
  endtask

  task automatic drop_table(input int count, input int delay);
    logic [15:0] entry [2];
    for (int w = 0; w < AUDIO_SLOTS / 2; w++) begin
      for (int half = 0; half < 2; half++) begin
        entry[half] = 2 * w + half < count ? slot_entry(0, 1, delay, (2 * w + half) % CHANNELS) : 16'h0000;
      end
      table_write(w, slot_pair(entry[0], entry[1]));
    end
  endtask

  task automatic run_eqload();
    int delays [2] = '{0, 6};
    int cut;
    int length;
    int shortest;
    int longest;
    logic [31:0] data;
    power_up(140, 16'h0E00);
    port_log_on = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      // a line reset clears the table, which is then written faster than under load
      if (phase > 0) begin
        line_reset_pulse(100.0);
        first_access("first access after the line reset");
      end

      // every slot dropped with one delay
      drop_table(AUDIO_SLOTS, delays[phase]);
      wait_forwarding(8);
      wait_mid_window();
      underrun_begin();
      port_log_clear();
      wait_frames(6);
      wait_mid_window();
      reg_read(REG_STREAM_EVENTS, data);
      registers_checked++;

      // whole streams and no equalizer drops
      cut = 0;
      shortest = 1 << 30;
      longest = 0;
      for (int i = 0; i < port_taken.size(); i++) begin
        length = int'(port_end[i] - port_begin[i]) + 1;
        if (port_taken[i] != CHANNELS) begin
          cut++;
          if (cut <= 3) mismatch($sformatf("delay %0d: loc_out stream from cycle %0d sent %0d of %0d words with loc_out_ready high",
                                           delays[phase], port_begin[i], port_taken[i], CHANNELS));
        end else begin
          if (length < shortest) shortest = length;
          if (length > longest) longest = length;
        end
      end
      $display("delay %0d, %0d slots dropped: %0d streams, %0d cut, whole ones %0d to %0d cycles",
               delays[phase], AUDIO_SLOTS, port_taken.size(), cut, shortest, longest);
      require(port_taken.size() >= 4, "loc_out streams with every slot dropped");
      if (data === 'x || data[15:0] != 16'd0) begin
        mismatch($sformatf("delay %0d: STREAM_EVENTS reads %08h, %0d equalizer words dropped, expected none", delays[phase], data, data[15:0]));
      end
    end
  endtask

  // audio slot s drops into channel 4 (s mod 64) + bank, so every write of a frame goes to that bank
  task automatic crowd_table(input int bank, input int delay);
    logic [15:0] entry [2];
    for (int w = 0; w < AUDIO_SLOTS / 2; w++) begin
      for (int half = 0; half < 2; half++) entry[half] = slot_entry(0, 1, delay, 4 * ((2 * w + half) % 64) + bank);
      table_write(w, slot_pair(entry[0], entry[1]));
    end
  endtask

  task automatic eqslow_neighbour(input int delay, input int bank, input int neighbour, input int offset);
    string name;
    string taken;
    int streams;
    int nonzero;
    int cut;
    int length;
    int longest;
    int fewest;
    int most;
    int first_wait;
    int slow;
    longint previous;
    longint deadline;
    logic [31:0] data;

    // neighbour policy
    case (neighbour)
      0: begin
        name = "ready in 60% of cycles";
        output_ready_percent = 60;
        output_policy = OUTPUT_RANDOM;
      end
      1: begin
        name = $sformatf("ready low for %0d cycles from channel 0", output_hold_cycles);
        output_hold_end = -1;
        output_policy = OUTPUT_HOLD;
      end
      default: begin
        // the run of ready cycles starts offset cycles after a channel 0 is first offered
        name = $sformatf("ready %0d of %0d cycles from %0d after channel 0", output_window_length, output_window_period, offset);
        previous = output_offer_cycle;
        deadline = cycle + 2 * FRAME_WORDS;
        while (output_offer_cycle == previous && cycle < deadline) @(posedge clk_line);
        require(output_offer_cycle != previous, $sformatf("delay %0d, bank %0d: channel 0 offered before the ready runs", delay, bank));
        output_window_phase = output_offer_cycle + offset;
        output_policy = OUTPUT_WINDOW;
      end
    endcase

    // The stream under way at the change may be cut legally, so it is over before the counters clear.
    wait_frames(1.1);
    wait_mid_window();
    underrun_begin();
    port_log_clear();
    streams = streams_checked;
    nonzero = channels_nonzero;
    wait_frames(3);
    wait_mid_window();
    reg_read(REG_STREAM_EVENTS, data);
    registers_checked++;

    // whole streams, slowed as the policy says
    cut = 0;
    longest = 0;
    fewest = 1 << 30;
    most = 0;
    slow = 0;
    taken = "";
    for (int i = 0; i < port_taken.size(); i++) begin
      length = int'(port_end[i] - port_offered[i]) + 1;
      first_wait = int'(port_begin[i] - port_offered[i]);
      taken = $sformatf("%s%s%0d", taken, i == 0 ? "" : " ", port_taken[i]);
      if (length > longest) longest = length;
      if (port_waits[i] < fewest) fewest = port_waits[i];
      if (port_waits[i] > most) most = port_waits[i];
      if (port_taken[i] != CHANNELS) begin
        cut++;
        if (cut <= 2) mismatch($sformatf("delay %0d, bank %0d, %s: loc_out stream offered from cycle %0d sent %0d of %0d words",
                                         delay, bank, name, port_offered[i], port_taken[i], CHANNELS));
      end
      case (neighbour)
        0: if (port_waits[i] >= CHANNELS / 4) slow++;
        1: if (first_wait == output_hold_cycles) slow++;
        default: if (port_waits[i] >= CHANNELS) slow++;
      endcase
    end
    $display("delay %0d, bank %0d, %s: streams took %s words, %0d cut, %0d equalizer drops, longest %0d cycles, %0d to %0d waits",
             delay, bank, name, taken, cut, data === 'x ? -1 : int'(data[15:0]), longest, fewest, most);
    require(port_taken.size() >= 2, $sformatf("delay %0d, bank %0d, %s: loc_out streams logged", delay, bank, name));
    require(streams_checked - streams >= 2 && channels_nonzero - nonzero >= CHANNELS / 8,
            $sformatf("delay %0d, bank %0d, %s: loc_out streams and their audio words judged against the merged frames", delay, bank, name));
    require(slow == port_taken.size(), $sformatf("delay %0d, bank %0d, %s: %0d of %0d streams slowed by the neighbour",
                                                 delay, bank, name, slow, port_taken.size()));
    if (data === 'x || data[15:0] != 16'd0) begin
      mismatch($sformatf("delay %0d, bank %0d, %s: STREAM_EVENTS reads %08h, %0d equalizer words dropped, expected none",
                         delay, bank, name, data, data[15:0]));
    end
  endtask

  task automatic run_eqslow();
    int delays [3] = '{0, 3, 6};
    int banks [3] = '{0, 3, 1};
    int offsets [3] = '{0, 100, 200};
    power_up(60, 16'h0F00);
    port_log_on = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      output_policy = OUTPUT_ALWAYS;
      if (phase > 0) begin
        line_reset_pulse(100.0);
        first_access("first access after the line reset");
      end
      crowd_table(banks[phase], delays[phase]);
      wait_forwarding(8);

      // Streams carry the slots of delay + 1 frames before, which the checker leaves unjudged while
      // the table changed under them, so the first neighbour waits that much longer.
      wait_frames(delays[phase]);
      for (int neighbour = 0; neighbour < 3; neighbour++) eqslow_neighbour(delays[phase], banks[phase], neighbour, offsets[phase]);
    end
    output_policy = OUTPUT_ALWAYS;
  endtask

  task automatic run_relock();
    int offsets [4] = '{110, 1, 235, 300};
    int offset;
    int cut;
    int previous;
    int forwarded;
    longint lost;
    longint hop;
    longint resumed;
    longint sync;
    logic [31:0] header;
    logic [15:0] counter;
    power_up(300, 16'h0C00);
    tx_log_on = 1'b1;
    wait_forwarding(8);
    for (int round = 0; round < 4; round++) begin
      offset = offsets[round];
      wait_ring_forwarding(RING_A, 12);
      wait_frames(2);
      while (current_word(RING_A) < 1000 || current_word(RING_A) > 1600) @(posedge clk_line);
      reg_write(REG_HEADER_MISMATCH, '0);
      tx_sync_cycle[RING_A].delete();
      tx_sync_header[RING_A].delete();

      // dead from the frame after next
      cut = current_frame(RING_A) + 2;
      while (current_frame(RING_A) < cut - 1) @(posedge clk_line);
      ring_mode_next[RING_A] = MODE_ZERO;
      ring_idle_next[RING_A] = 1'b0;
      ring_next_pending[RING_A] = 1'b1;

      // The new upstream starts offset cycles after the fourth missed sync. The shift moves once the
      // ring step has taken that sync's place, so the bench also counts the fourth miss.
      lost = longint'(cut + 3) * FRAME_WORDS - ring_shift[RING_A];
      do begin
        @(posedge clk_line);
        #(1.0);
      end while (cycle < lost);
      ring_shift[RING_A] = ring_shift[RING_A] - offset;
      ring_restore(RING_A, 1'b0);

      // three dead frames in lock
      wait_cycles(1500);
      reg_expect(REG_HEADER_MISMATCH, 32'h00000003, '1, $sformatf("HEADER_MISMATCH after three dead frames in lock, new sync %0d cycles late", offset));
      wait_cycles(6 * FRAME_WORDS);

      // the last frame sent ahead of the dead ones gives the hop
      previous = -1;
      for (int i = 0; i < tx_sync_cycle[RING_A].size(); i++) begin
        if (tx_sync_cycle[RING_A][i] < lost - 3 * FRAME_WORDS) previous = i;
      end
      if (previous < 0 || tx_sync_header[RING_A][previous][16]) begin
        require(1'b0, $sformatf("ring A forwarded the frame ahead of the dead ones, new sync %0d cycles late", offset));
        continue;
      end
      hop = tx_sync_cycle[RING_A][previous] - (lost - 4 * FRAME_WORDS);
      resumed = lost + offset + 4 * FRAME_WORDS + hop;
      counter = tx_sync_header[RING_A][previous][15:0];

      // idle frames from the fourth missed sync up to the fifth new one
      forwarded = -1;
      for (int i = previous + 1; i < tx_sync_cycle[RING_A].size() && forwarded < 0; i++) begin
        sync = tx_sync_cycle[RING_A][i];
        header = tx_sync_header[RING_A][i];
        if (i == previous + 1 && sync > lost + hop) begin
          mismatch($sformatf("ring A sent no idle frame at cycle %0d, where its fourth sync was missed, and its next sync word came %0d cycles later (new sync %0d cycles late)",
                             lost + hop, sync - lost - hop, offset));
        end else if (i > previous + 1 && sync - tx_sync_cycle[RING_A][i - 1] > FRAME_WORDS) begin
          mismatch($sformatf("ring A sync words %0d cycles apart, at cycles %0d and %0d (new sync %0d cycles late)",
                             sync - tx_sync_cycle[RING_A][i - 1], tx_sync_cycle[RING_A][i - 1], sync, offset));
        end
        if (header == SYNC_WORD) continue;
        if (!header[16]) begin
          forwarded = i;
          if (sync != resumed) begin
            mismatch($sformatf("ring A forwarded again from cycle %0d, expected %0d, the fifth sync of its new upstream", sync, resumed));
          end
        end else if (header[15:0] != counter + 16'((sync - tx_sync_cycle[RING_A][previous] + FRAME_WORDS / 2) / FRAME_WORDS)) begin
          mismatch($sformatf("ring A idle frame at cycle %0d carries counter %04h, expected %04h", sync, header[15:0],
                             counter + 16'((sync - tx_sync_cycle[RING_A][previous] + FRAME_WORDS / 2) / FRAME_WORDS)));
        end
      end
      if (forwarded < 0) mismatch($sformatf("ring A not forwarded again within six frames of its new upstream (new sync %0d cycles late)", offset));
    end
  endtask

  // apb hold registers while the line side's synchronized request is high
  bit hold_check_on = 1'b0;
  int hold_checks = 0;

  // These signals exist only in the rtl, and sign-off bars a bench from reaching inside the design.
  // The check is therefore built only where RTL_HIERARCHY is defined, as the seed regression does and
  // a run on a netlist must not.
`ifdef RTL_HIERARCHY
  logic [10:0] issued_address;
  logic        issued_write;
  logic [31:0] issued_data;

  always @(posedge pclk) begin
    if (apb_psel) begin
      issued_address = apb_paddr[12:2];
      issued_write = apb_pwrite;
      issued_data = apb_pwdata;
    end
  end

  always @(posedge clk_line) begin
    if (hold_check_on && dut.u_regs.request_synced === 1'b1) hold_checks++;
  end

  hold_stable: assert property (@(posedge clk_line) disable iff (line_low || !hold_check_on)
      dut.u_regs.request_synced |-> dut.u_regs.hold_address == issued_address && dut.u_regs.hold_write == issued_write
                                    && dut.u_regs.hold_data == issued_data)
    else mismatch($sformatf("apb hold registers at address %03h, write %0d, data %08h while the line side's request is high, issued %03h, %0d, %08h",
                            dut.u_regs.hold_address, dut.u_regs.hold_write, dut.u_regs.hold_data, issued_address, issued_write, issued_data));
`endif

  // a table write to word 4 (0x1010) that lost address bit 12 would write MBX_WINDOW (0x010)
  task automatic run_apbcut();
    localparam int WORD = 4;
    real delay;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] held;
    bit error;
    bit done;
    int landed;
    int dropped;
    power_up(0, 16'h0D00);
    reg_write(REG_MBX_WINDOW, 32'h00000A31);
    table_write(WORD, 32'h02C10155);
    reg_read(REG_SLOT_TABLE + 13'(4 * WORD), held);
    landed = 0;
    dropped = 0;
    hold_check_on = 1'b1;

    // presetn from the setup phase to past the acknowledge, in steps of 0.6 ns
    for (int step = 0; step < 320; step++) begin
      delay = 0.37 + 0.6 * step;
      value = {5'd0, 3'(step % 7), 8'(step), 5'd0, 3'((step + 3) % 7), 8'(255 - step)};
      fork
        apb_transfer(1'b1, REG_SLOT_TABLE + 13'(4 * WORD), value, data, error, done);
        begin
          @(posedge pclk);
          #(delay);
          apb_reset_assert();
          #(100.0);
          apb_reset_release();
        end
      join

      // the write as issued or none
      reg_read(REG_SLOT_TABLE + 13'(4 * WORD), data);
      registers_checked++;
      if (data === value) landed++;
      else if (data === held) dropped++;
      else mismatch($sformatf("table word %0d reads %08h after a write of %08h cut by presetn %0.2f ns after its setup phase, expected the write or %08h",
                              WORD, data, value, delay, held));
      held = data;
      reg_expect(REG_MBX_WINDOW, 32'h00000A31, 32'h00001FFF, $sformatf("MBX_WINDOW after a table write cut by presetn %0.2f ns after its setup phase", delay));
    end
    hold_check_on = 1'b0;
    $display("table writes cut by presetn: %0d landed, %0d did not; hold registers checked in %0d cycles", landed, dropped, hold_checks);
    require(landed > 0 && dropped > 0, "cut table writes that landed and cut ones that did not");
`ifdef RTL_HIERARCHY
    require(hold_checks > 1000, "hold registers checked while requests were high");
`endif
  endtask
