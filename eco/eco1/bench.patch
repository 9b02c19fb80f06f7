--- a/tb/chiloe_fmx_tb.sv
+++ b/tb/chiloe_fmx_tb.sv
@@ -134,6 +134,8 @@
   int streams_unchecked;
   int channels_checked;
   int channels_nonzero;
+  int channels_from [2];
+  int zero_channels;
   int offsets_checked;
   int locals_accepted;
   int apb_accesses;
@@ -203,6 +205,7 @@
   logic [31:0] rx_correction [2][HISTORY][FRAME_WORDS];
   int rx_tag [2][HISTORY];
   logic [3:0] rx_fail [2][HISTORY][GROUPS];
+  int rx_count [2][HISTORY][GROUPS];
 
   int frame_tag [2][KEPT];
   int frame_mode [2][KEPT];
@@ -249,6 +252,10 @@
   logic [31:0] header_flip_mask [2];
   int message_frames [32];
   int message_count = 0;
+  int unmarked_frame [2] = '{-1, -1};
+  int second_sender [2] = '{-1, -1};
+  int zero_frame = -1;
+  int zero_ring;
   int up_window_base = 0;
   int up_window_length = 0;
 
@@ -300,6 +307,18 @@
     forced_count++;
   endfunction
 
+  // a group with this many corrected symbols over its lanes, or failing for a negative count
+  // Six errors in one lane are now and then miscorrected as four, so a failing group gets two such lanes.
+  function automatic void force_group(input int ring, input int frame_number, input int group, input int count);
+    if (count < 0) begin
+      force_errors(ring, frame_number, group, 0, 6, 1'b0);
+      force_errors(ring, frame_number, group, 1, 6, 1'b0);
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (count > 4 * lane) force_errors(ring, frame_number, group, lane, count - 4 * lane < 4 ? count - 4 * lane : 4, 1'b0);
+    end
+  endfunction
+
   function automatic int error_count(input int ring, input int frame_number, input int group, input int lane, output bit parity_only);
     logic [31:0] h;
     int draw;
@@ -373,6 +392,7 @@
   function automatic logic [31:0] frame_content(input int ring, input int frame_number, input int p);
     bit idle;
     logic [15:0] counter;
+    logic [31:0] word;
     int c;
     idle = frame_idle[ring][frame_number % KEPT];
     counter = counter_of(frame_number);
@@ -386,7 +406,10 @@
     if (p < CONTROL_FIRST) return audio_word(ring, frame_number, p - AUDIO_FIRST);
     c = p - CONTROL_FIRST;
     if (message_frame(frame_number) && c >= up_window_base && c < up_window_base + up_window_length) begin
-      return message_word(frame_number, c - up_window_base);
+      word = message_word(frame_number, c - up_window_base);
+      if (second_sender[ring] == frame_number) word = message_word(frame_number + 65536, c - up_window_base);
+      if (c == up_window_base && unmarked_frame[ring] == frame_number) word[31] = 1'b0;
+      return word;
     end
     return control_word(ring, frame_number, c);
   endfunction
@@ -449,6 +472,7 @@
             rx_correction[ring][slot][f][8 * lane +: 8] = rx_correction[ring][slot][f][8 * lane +: 8] ^ result.value[k];
           end
           total_corrected[ring] += longint'(result.count);
+          rx_count[ring][slot][group] += int'(result.count);
         end
       end
     end
@@ -516,7 +540,10 @@
     slot = frame_number % HISTORY;
     kept = frame_number % KEPT;
     rx_tag[ring][slot] = frame_number;
-    for (int g = 0; g < GROUPS; g++) rx_fail[ring][slot][g] = '0;
+    for (int g = 0; g < GROUPS; g++) begin
+      rx_fail[ring][slot][g] = '0;
+      rx_count[ring][slot][g] = 0;
+    end
     frame_tag[ring][kept] = frame_number;
     frame_mode[ring][kept] = ring_mode[ring];
     frame_idle[ring][kept] = ring_idle[ring] && ring_mode[ring] == MODE_GOOD;
@@ -855,6 +882,118 @@
     return EITHER;
   endfunction
 
+  // merge choice, ranking each group by failure and then by corrected symbols
+  // Last choices are held as the set of rings they may be, bit 0 for ring A and bit 1 for ring B.
+  // The set of rings a group may be taken from also has bit 2 when the group may take no ring.
+  localparam int CHOICE_A = 1;
+  localparam int CHOICE_B = 2;
+  localparam int CHOICE_NONE = 4;
+
+  int choice_tag [KEPT];
+  int choice_after [KEPT];
+  int choice_settled = -1;
+  int choice_seen [longint];
+
+  // a frame whose corrected word 0 is not the sync word offers no group, like the zero words of a dead link
+  function automatic int offer_state(input int ring, input int m);
+    int slot;
+    slot = m % HISTORY;
+    if (m < 0 || rx_tag[ring][slot] != m) return NO;
+    if ((rx_word[ring][slot][0] ^ rx_correction[ring][slot][0]) != SYNC_WORD) return NO;
+    return part_state(ring, m);
+  endfunction
+
+  // rings with the same timing and the same frame starts join and leave the merge together
+  function automatic bit in_step(input int m);
+    int slot;
+    if (m < 0 || frame_tag[RING_A][m % KEPT] != m || frame_tag[RING_B][m % KEPT] != m) return 1'b0;
+    if (frame_delay[RING_A][m % KEPT] != frame_delay[RING_B][m % KEPT]) return 1'b0;
+    for (int k = m; k > m - 8 && k >= void_before && k >= 0; k--) begin
+      slot = k % HISTORY;
+      if (rx_tag[RING_A][slot] != k || rx_tag[RING_B][slot] != k) return 1'b0;
+      if (rx_word[RING_A][slot][0] != rx_word[RING_B][slot][0] || rx_word[RING_A][slot][1] != rx_word[RING_B][slot][1]) return 1'b0;
+      if (rx_fail[RING_A][slot][0] != '0 || rx_fail[RING_B][slot][0] != '0) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic int choice_entry(input int m);
+    if (m <= void_before) return CHOICE_A;
+    if (choice_tag[(m - 1) % KEPT] == m - 1) return choice_after[(m - 1) % KEPT];
+    return CHOICE_A | CHOICE_B;
+  endfunction
+
+  // last choices after one group, and in taken the rings whose words the group may carry
+  function automatic int choice_step(input int m, input int group, input int held, input int offer_a, input int offer_b, input int merge, input bit together, output int taken);
+    int slot;
+    bit failed [2];
+    int count [2];
+    int after;
+    int choice;
+    longint key;
+    slot = m % HISTORY;
+    for (int ring = 0; ring < 2; ring++) begin
+      failed[ring] = rx_fail[ring][slot][group] != '0;
+      count[ring] = rx_count[ring][slot][group];
+    end
+    after = merge == YES ? 0 : held;
+    taken = merge == YES ? 0 : CHOICE_NONE;
+    if (merge == NO) return after;
+    for (int in_a = 0; in_a < 2; in_a++) begin
+      for (int in_b = 0; in_b < 2; in_b++) begin
+        if ((offer_a == YES && in_a == 0) || (offer_a == NO && in_a == 1)) continue;
+        if ((offer_b == YES && in_b == 0) || (offer_b == NO && in_b == 1)) continue;
+        if (together && in_a != in_b) continue;
+        for (int last = 0; last < 2; last++) begin
+          if (!held[last]) continue;
+          if (in_a == 0 && in_b == 0) choice = 2;
+          else if (in_b == 0) choice = RING_A;
+          else if (in_a == 0) choice = RING_B;
+          else if (failed[RING_A] != failed[RING_B]) choice = failed[RING_A] ? RING_B : RING_A;
+          else if (!failed[RING_A] && count[RING_A] != count[RING_B]) choice = count[RING_A] < count[RING_B] ? RING_A : RING_B;
+          else choice = last;
+          taken |= 1 << choice;
+          after |= choice == 2 ? 1 << last : 1 << choice;
+        end
+      end
+    end
+    key = longint'(m) * GROUPS + group;
+    if (choice_seen.exists(key) && taken[choice_seen[key]]) begin
+      taken = 1 << choice_seen[key];
+      after = taken;
+    end
+    return after;
+  endfunction
+
+  function automatic void choice_settle(input int m);
+    int set;
+    int taken;
+    int merge;
+    int offer [2];
+    bit together;
+    string text;
+    set = choice_entry(m);
+    merge = merge_state(m);
+    for (int ring = 0; ring < 2; ring++) offer[ring] = offer_state(ring, m);
+    together = offer[RING_A] == offer[RING_B] && in_step(m);
+    text = "";
+    for (int g = 0; g < GROUPS; g++) begin
+      set = choice_step(m, g, set, offer[RING_A], offer[RING_B], merge, together, taken);
+      if (trace) text = {text, taken[2] ? "-" : "", taken[RING_A] ? "A" : "", taken[RING_B] ? "B" : "", " "};
+    end
+    if (trace) $display("merge frame %0d rings %0d%0d merge %0d groups from %s", m, offer[RING_A], offer[RING_B], merge, text);
+    choice_tag[m % KEPT] = m;
+    choice_after[m % KEPT] = set;
+    if (m > choice_settled) choice_settled = m;
+  endfunction
+
+  // a group that the rule left open is held to the ring seen at loc_out, so later ties must keep that ring
+  function automatic void choice_anchor(input longint key, input int ring);
+    if (choice_seen.exists(key)) return;
+    choice_seen[key] = ring;
+    for (int m = int'(key / GROUPS); m <= choice_settled; m++) choice_settle(m);
+  endfunction
+
   // runs at each frame start of ring A and settles the frame two back, whose lock states are final by then
   function automatic void frame_tick(input int frame_number);
     int m;
@@ -919,6 +1058,7 @@
     timeline_tag[kept] = m;
     timeline_history_valid[kept] = timeline_valid;
     timeline_history[kept] = timeline_delay;
+    choice_settle(m);
   endfunction
 
   // slot table shadow
@@ -1677,39 +1817,38 @@
   int stream_frame;
   int drops_counted;
   logic [31:0] expected_value [CHANNELS];
+  logic [31:0] expected_other [CHANNELS];
+  longint expected_group [CHANNELS];
+  int expected_ring [CHANNELS];
   bit expected_unsure [CHANNELS];
 
-  // outcome with the ring states of the frame already known
-  function automatic int outcome_in(input int m, input int p, input int state_a, input int state_b, output logic [31:0] word);
+  // outcome with the ring states of the frame already known: 0 no ring, 1 one ring, 2 open, 3 the word of either ring
+  function automatic int outcome_in(input int m, input int p, input int state_a, input int state_b, output logic [31:0] word, output logic [31:0] other, output int ring);
     int group;
     int f;
     int slot;
-    bit failed_a;
-    int choice;
-    int first;
-    bit mixed;
+    int merge;
+    int set;
+    int taken;
+    bit together;
     group = p / DATA_WORDS;
     f = word_of(p);
     slot = m % HISTORY;
-    failed_a = rx_fail[RING_A][slot][group] != '0;
-    first = -1;
-    mixed = 1'b0;
-    for (int in_a = 0; in_a < 2; in_a++) begin
-      for (int in_b = 0; in_b < 2; in_b++) begin
-        if ((state_a == YES && in_a == 0) || (state_a == NO && in_a == 1)) continue;
-        if ((state_b == YES && in_b == 0) || (state_b == NO && in_b == 1)) continue;
-        if (in_a == 1 && in_b == 1) choice = failed_a ? RING_B : RING_A;
-        else if (in_a == 1) choice = RING_A;
-        else if (in_b == 1) choice = RING_B;
-        else choice = 2;
-        if (first < 0) first = choice;
-        else if (first != choice) mixed = 1'b1;
-      end
+    merge = merge_state(m);
+    together = state_a == state_b && in_step(m);
+    set = choice_entry(m);
+    for (int g = 0; g < group; g++) set = choice_step(m, g, set, state_a, state_b, merge, together, taken);
+    void'(choice_step(m, group, set, state_a, state_b, merge, together, taken));
+    ring = taken == CHOICE_B ? RING_B : RING_A;
+    word = rx_word[ring][slot][f] ^ rx_correction[ring][slot][f];
+    other = rx_word[RING_B][slot][f] ^ rx_correction[RING_B][slot][f];
+    if (taken == CHOICE_NONE) begin
+      word = '0;
+      return 0;
     end
-    word = first == RING_A ? rx_word[RING_A][slot][f] ^ rx_correction[RING_A][slot][f] : rx_word[RING_B][slot][f] ^ rx_correction[RING_B][slot][f];
-    if (mixed) return 2;
-    if (first == 2) return 0;
-    return 1;
+    if (taken == CHOICE_A || taken == CHOICE_B) return 1;
+    if (taken == (CHOICE_A | CHOICE_B)) return 3;
+    return 2;
   endfunction
 
   function automatic int expected_stream(input int n);
@@ -1723,12 +1862,15 @@
     logic [15:0] entry_old;
     logic [15:0] entry_new;
     logic [31:0] word;
+    logic [31:0] other;
     longint key;
     int entries;
     int delay;
     int m;
     int c;
     int kind;
+    int outcome;
+    int ring;
     int distinctive;
 
     // merge state of the source frames, and whether the equalizer was cleared since
@@ -1740,12 +1882,15 @@
         if (state[k] == NO) frame_kind[d] = 0;
         else if (state[k] == EITHER && frame_kind[d] != 0) frame_kind[d] = 2;
       end
-      frame_a[d] = rx_tag[RING_A][m % HISTORY] == m ? part_state(RING_A, m) : NO;
-      frame_b[d] = rx_tag[RING_B][m % HISTORY] == m ? part_state(RING_B, m) : NO;
+      frame_a[d] = offer_state(RING_A, m);
+      frame_b[d] = offer_state(RING_B, m);
     end
 
     for (int i = 0; i < CHANNELS; i++) begin
       expected_value[i] = '0;
+      expected_other[i] = '0;
+      expected_group[i] = -1;
+      expected_ring[i] = -1;
       expected_unsure[i] = 1'b0;
       best[i] = -1;
       open[i] = -1;
@@ -1765,10 +1910,14 @@
         key = longint'(m) * AUDIO_SLOTS + s;
         kind = frame_kind[delay];
         if (kind == 0) continue;
-        if (entries == 2 || outcome_in(m, AUDIO_FIRST + s, frame_a[delay], frame_b[delay], word) == 2) kind = 2;
+        outcome = entries == 2 ? 2 : outcome_in(m, AUDIO_FIRST + s, frame_a[delay], frame_b[delay], word, other, ring);
+        if (outcome == 2) kind = 2;
         if (kind == 1 && key > best[c]) begin
           best[c] = key;
           expected_value[c] = word;
+          expected_other[c] = outcome == 3 ? other : word;
+          expected_group[c] = outcome == 3 ? longint'(m) * GROUPS + (AUDIO_FIRST + s) / DATA_WORDS : -1;
+          expected_ring[c] = outcome == 1 ? ring : -1;
         end
         if (kind == 2 && key > open[c]) open[c] = key;
       end
@@ -1786,9 +1935,12 @@
     count = 0;
     void'(expected_stream(n));
     for (int c = 0; c < CHANNELS; c++) begin
-      if (out_got[c] && !expected_unsure[c] && out_data[c] != expected_value[c]) begin
+      if (out_got[c] && !expected_unsure[c] && out_data[c] != expected_value[c] && out_data[c] != expected_other[c]) begin
         count++;
-        if (report && count <= 3) mismatch($sformatf("loc_out frame %04h channel %0d: seen %08h, expected %08h", counter_of(n), c, out_data[c], expected_value[c]));
+        if (report && count <= 3) begin
+          mismatch($sformatf("loc_out frame %04h channel %0d: seen %08h, expected %08h%s", counter_of(n), c, out_data[c], expected_value[c],
+                             expected_other[c] != expected_value[c] ? $sformatf(" or %08h", expected_other[c]) : ""));
+        end
       end
     end
     return count;
@@ -1809,6 +1961,8 @@
     int closest;
     int fewest;
     int count;
+    int first;
+    bit anchored;
     if (line_held() || out_begin < line_release_cycle + RESET_SETTLE) begin
       stream_known = 1'b0;
       return;
@@ -1853,12 +2007,32 @@
         mismatch($sformatf("loc_out stream of frame %04h followed frame %04h", counter_of(chosen), counter_of(stream_frame)));
       end
     end
+
+    // a choice left open is held to the ring seen, earliest group first, and the ties after it are checked again
+    first = 0;
+    anchored = 1'b0;
+    for (int round = 0; round < 8 && first >= 0; round++) begin
+      void'(expected_stream(chosen));
+      first = -1;
+      for (int c = 0; c < CHANNELS; c++) begin
+        if (out_got[c] && !expected_unsure[c] && expected_group[c] >= 0 && expected_value[c] != expected_other[c]
+            && (first < 0 || expected_group[c] < expected_group[first])) first = c;
+      end
+      if (first >= 0) begin
+        choice_anchor(expected_group[first], out_data[first] == expected_value[first] ? RING_A : RING_B);
+        anchored = 1'b1;
+      end
+    end
+    if (anchored) void'(stream_mismatches(chosen, 1'b1));
+
     distinctive = expected_stream(chosen);
     streams_checked++;
     for (int c = 0; c < CHANNELS; c++) begin
       if (out_got[c] && !expected_unsure[c]) begin
         channels_checked++;
         if (expected_value[c] != '0) channels_nonzero++;
+        if (expected_value[c] != '0 && expected_ring[c] >= 0) channels_from[expected_ring[c]]++;
+        if (chosen == zero_frame + 1 && expected_value[c] == '0 && expected_ring[c] == zero_ring) zero_channels++;
       end
     end
     if (distinctive > 0 || stream_known) begin
@@ -2277,6 +2451,13 @@
     if (!stream_known) mismatch("loc_out streams could not be matched to merged frames");
   endtask
 
+  task automatic wait_stream_checked(input int frame_number, input int limit_frames);
+    longint deadline;
+    deadline = cycle + longint'(limit_frames) * FRAME_WORDS;
+    while (cycle < deadline && !(stream_known && stream_frame >= frame_number)) wait_cycles(100);
+    if (!(stream_known && stream_frame >= frame_number)) mismatch($sformatf("loc_out stream of frame %04h not checked", counter_of(frame_number)));
+  endtask
+
   // wait until ring A is at the given word of its frame
   task automatic wait_ring_word(input int ring, input int word);
     while (current_word(ring) != word) @(posedge clk_line);
@@ -2676,7 +2857,7 @@
       program_channels(phase % 7);
       wait_forwarding(8);
       // the first stream that can be matched carries the drops of the first settled merge frame, up to four frames after forwarding
-      wait_stream_known(6 + phase % 7);
+      wait_stream_known(14);
       wait_mid_window();
       underrun_begin();
       base = current_frame(RING_A) + 1;
@@ -2684,6 +2865,8 @@
       force_errors(RING_A, base, 5, 0, 5, 1'b0);
       force_errors(RING_B, base + 1, 4, 3, 6, 1'b1);
       wait_frames(2.5);
+      // the drops of merge frame m reach loc_out in frame m + 1 + delay, and the next phase's reset clears them
+      wait_stream_checked(base + 2 + phase % 7, 8);
       wait_mid_window();
       stream_events_expect(1'b1);
       offset_expect();
@@ -2796,26 +2979,49 @@
     require(streams_checked >= 20, "local output streams");
   endtask
 
-  // Receive mailbox after the marked window of frame m, with both rings in the merge under the base
-  // rule. A window group sent with five or more errors can miscorrect on a ring, and is then taken
-  // from that ring as decoded.
+  // Receive mailbox after the marked window of frame m, with both rings taking part. Each window word
+  // comes from the ring that the merge rule takes for its group, so the mark comes from the ring of
+  // the first group, and a failed group counts only on that ring. Where the rule leaves the ring open
+  // the two rings must agree on the word and on the failure, or nothing is predicted.
   function automatic bit mailbox_predict(input int m, inout bit full, inout int received, inout int lost, inout int held, inout logic [31:0] held_words [16]);
     int slot;
     int p;
+    int f;
     int group;
+    int next;
     int ring;
+    int set;
+    int taken;
+    int merge;
+    int offer [2];
+    bit together;
     bit failed;
     logic [31:0] words [16];
     slot = m % HISTORY;
     failed = 1'b0;
     for (int i = 0; i < 16; i++) words[i] = '0;
     if (rx_tag[RING_A][slot] != m || rx_tag[RING_B][slot] != m) return 1'b0;
+    merge = merge_state(m);
+    for (int r = 0; r < 2; r++) offer[r] = offer_state(r, m);
+    together = offer[RING_A] == offer[RING_B] && in_step(m);
+    set = choice_entry(m);
+    next = 0;
+    taken = CHOICE_NONE;
     for (int i = 0; i < window_length; i++) begin
       p = CONTROL_FIRST + window_base + i;
+      f = word_of(p);
       group = p / DATA_WORDS;
-      ring = rx_fail[RING_A][slot][group] != '0 ? RING_B : RING_A;
-      if (rx_fail[RING_A][slot][group] != '0 && rx_fail[RING_B][slot][group] != '0) failed = 1'b1;
-      words[i] = rx_word[ring][slot][word_of(p)] ^ rx_correction[ring][slot][word_of(p)];
+      for (; next <= group; next++) set = choice_step(m, next, set, offer[RING_A], offer[RING_B], merge, together, taken);
+      if (taken == CHOICE_A || taken == CHOICE_B) begin
+        ring = taken == CHOICE_B ? RING_B : RING_A;
+      end else if (taken == (CHOICE_A | CHOICE_B) && (rx_word[RING_A][slot][f] ^ rx_correction[RING_A][slot][f]) == (rx_word[RING_B][slot][f] ^ rx_correction[RING_B][slot][f])
+                   && (rx_fail[RING_A][slot][group] != '0) == (rx_fail[RING_B][slot][group] != '0)) begin
+        ring = RING_A;
+      end else begin
+        return 1'b0;
+      end
+      if (rx_fail[ring][slot][group] != '0) failed = 1'b1;
+      words[i] = rx_word[ring][slot][f] ^ rx_correction[ring][slot][f];
     end
     if (!words[0][31]) return 1'b1;
     if (full || failed) begin
@@ -2849,7 +3055,12 @@
     logic [31:0] words [16];
     int frame;
     int base;
+    int slot;
+    int mark_word;
+    bit mixed;
     power_up(1025, 16'h2000);
+    // drops show at loc_out which ring each group was taken from, since the message words are the same on both
+    program_channels(-1);
     reg_write(REG_MBX_WINDOW, 32'h00000814);
     up_window_base = 20;
     up_window_length = 8;
@@ -2937,7 +3148,58 @@
     require(mailbox_predict(base, full, received, lost, held, words), "window of a first group failed on both rings decoded by the bench");
     if (received > captured) $display("window of frame %0d captured, its first group miscorrected on one ring", base);
     mailbox_expect(full, held, words, received, lost, "the first window group failed on both rings");
+
+    // the first window group fails on both rings and its mark is set on ring A alone, so the ring of the last choice decides
+    // One correction in group 7 on ring B leaves the last choice on A, and the window is lost. One on A leaves it on B, and nothing is counted.
+    reg_write(REG_MBX_CONTROL, 32'h2);
+    reg_write(REG_MBX_EVENTS, '0);
+    for (int trial = 0; trial < 2; trial++) begin
+      base = current_frame(RING_A) + 2;
+      message_frames[message_count] = base;
+      message_count++;
+      unmarked_frame[RING_B] = base;
+      force_group(trial == 0 ? RING_B : RING_A, base, 7, 1);
+      force_group(RING_A, base, 8, -1);
+      force_group(RING_B, base, 8, -1);
+      wait_frames(4);
+      slot = base % HISTORY;
+      mark_word = word_of(CONTROL_FIRST + 20);
+      require(rx_tag[RING_A][slot] == base && rx_tag[RING_B][slot] == base
+              && rx_fail[RING_A][slot][8] != '0 && rx_fail[RING_B][slot][8] != '0
+              && rx_fail[RING_A][slot][7] == '0 && rx_fail[RING_B][slot][7] == '0
+              && rx_count[RING_A][slot][7] == trial && rx_count[RING_B][slot][7] == 1 - trial,
+              $sformatf("group 7 decoded with one correction on ring %s and group 8 failed on both rings", trial == 0 ? "B" : "A"));
+      require((rx_word[RING_A][slot][mark_word] ^ rx_correction[RING_A][slot][mark_word]) >> 31 == 1
+              && (rx_word[RING_B][slot][mark_word] ^ rx_correction[RING_B][slot][mark_word]) >> 31 == 0, "mark set on ring A alone");
+      status_expect(32'h0, 32'h80, $sformatf("receive mailbox empty after a window failed on both rings, last choice %s", trial == 0 ? "A" : "B"));
+      reg_expect(REG_MBX_EVENTS, 32'h00010000, '1, $sformatf("MBX_EVENTS after a window failed on both rings, marked on A, last choice %s", trial == 0 ? "A" : "B"));
+    end
+
+    // two senders in one frame, ring A carrying the second message
+    // Group 8 is taken from ring A and group 9 from ring B on their counts, and the mailbox then holds
+    // words 0 to 3 of one message and words 4 to 7 of the other.
+    reg_write(REG_MBX_CONTROL, 32'h2);
+    reg_write(REG_MBX_EVENTS, '0);
+    base = current_frame(RING_A) + 2;
+    message_frames[message_count] = base;
+    message_count++;
+    second_sender[RING_A] = base;
+    force_group(RING_B, base, 8, 2);
+    force_group(RING_A, base, 9, 2);
+    wait_frames(4);
+    full = 1'b0;
+    received = 0;
+    lost = 0;
+    require(mailbox_predict(base, full, received, lost, held, words) && full, "window of two senders captured");
+    mixed = 1'b1;
+    for (int i = 0; i < 8; i++) begin
+      if (words[i] != message_word(i < 4 ? base + 65536 : base, i)) mixed = 1'b0;
+    end
+    require(mixed, "words 0 to 3 from ring A's message and 4 to 7 from ring B's");
+    mailbox_expect(full, held, words, received, lost, "a window over groups 8 and 9 from two senders");
+    reg_write(REG_MBX_CONTROL, 32'h2);
     require(messages_sent >= 24, "messages on both rings");
+    require(channels_nonzero > 5000, "local output streams");
   endtask
 
   // ring A returns 300 cycles later than the timeline, with idle frames first
@@ -3055,6 +3317,7 @@
     wait_frames(17);
     status_expect(32'h0, 32'h80, "receive mailbox empty after the merge stopped inside the window");
     reg_expect(REG_MBX_EVENTS, '0, 32'h0000FFFF, "MBX_EVENTS after the merge stopped inside the window");
+    reg_expect(REG_MBX_EVENTS, 32'h00010000, 32'hFFFF0000, "MBX_EVENTS lost count after the merge stopped inside the window");
     reg_expect(REG_MBX_FRAME, {received, 16'h0}, 32'hFFFF0000, "MBX_FRAME after the merge stopped inside the window");
     require(lock_changes_early[RING_B] - changes == 2 && lock_early[RING_B], "ring B lost and regained lock");
     status_steady("ring B back");
@@ -3405,6 +3668,95 @@
     require(poison_lanes_checked[RING_A] >= 12 && poison_lanes_checked[RING_B] >= 12, "poisoned lanes on both rings");
   endtask
 
+  // slots 8k + 1 drop with no delay, so every group but the last shows at loc_out which ring it was taken from
+  task automatic run_merge_rule();
+    int plan [2][GROUPS] = '{'{0, 2, 0, 1, 3, 4, -1, 16, -1, -1}, '{0, 1, 0, 3, 3, 2, -1, -1, -1, 16}};
+    int base;
+    int slot;
+    int from [2];
+    power_up(0, 16'h3A00);
+    program_channels(0);
+    wait_forwarding(8);
+    wait_stream_known(6);
+
+    // counts that differ and tie, failed groups against any count, groups failed on both rings
+    // taken: A B B A A B B A A B, then B A B B B B B B B B
+    // The stream check can match a stream to the open frames of the merge start, so the plan starts two frames later.
+    base = current_frame(RING_A) + 4;
+    from = channels_from;
+    for (int ring = 0; ring < 2; ring++) begin
+      for (int g = 0; g < GROUPS; g++) begin
+        if (plan[ring][g] != 0) force_group(ring, base, g, plan[ring][g]);
+      end
+    end
+    force_group(RING_B, base + 1, 1, 1);
+    force_group(RING_A, base + 1, 2, -1);
+    wait_stream_checked(base + 2, 6);
+    slot = base % HISTORY;
+    for (int ring = 0; ring < 2; ring++) begin
+      for (int g = 0; g < GROUPS; g++) begin
+        require(rx_tag[ring][slot] == base && (plan[ring][g] < 0 ? rx_fail[ring][slot][g] != '0 : rx_fail[ring][slot][g] == '0 && rx_count[ring][slot][g] == plan[ring][g]),
+                $sformatf("ring %s group %0d decoded as planned", ring_name(ring), g));
+      end
+    end
+    require(channels_from[RING_A] - from[RING_A] > 200 && channels_from[RING_B] - from[RING_B] > 200, "groups taken from both rings");
+
+    // ring A dead, then sending idle frames, while every group of ring B has a chance of corrections
+    error_profile = PROFILE_LIGHT;
+    error_ring = '{1'b0, 1'b1};
+    error_from = current_frame(RING_A) + 1;
+    error_to = error_from + 1000;
+    from = channels_from;
+    wait_ring_word(RING_A, 100);
+    ring_cut(RING_A, MODE_ZERO);
+    wait_frames(6);
+    ring_restore(RING_A, 1'b1);
+    wait_frames(7);
+    require(channels_from[RING_B] - from[RING_B] > 2000, "ring B taken while ring A is dead or idle");
+
+    // ring A rejoins while the last choice is ring B, then wins a group with fewer corrections
+    error_to = current_frame(RING_A);
+    ring_restore(RING_A, 1'b0);
+    wait_frames(4);
+    base = current_frame(RING_A) + 2;
+    force_group(RING_B, base, 3, 2);
+    wait_stream_checked(base + 1, 6);
+    status_steady("ring A rejoined");
+
+    // ring B cut to zeros in group 3
+    // Its zero groups after the cut win over ring A's corrected groups and reach loc_out as zero words.
+    // Ring B leaves the merge at the next frame, which has no sync.
+    base = current_frame(RING_A) + 2;
+    for (int g = 3; g < GROUPS; g++) force_group(RING_A, base, g, 1);
+    zero_frame = base;
+    zero_ring = RING_B;
+    zero_channels = 0;
+    while (!(current_frame(RING_B) == base && current_word(RING_B) == 800)) @(posedge clk_line);
+    ring_cut(RING_B, MODE_ZERO);
+    wait_frames(2);
+    status_expect(32'h30, 32'h70, "ring B out of the merge in the frame after its cut");
+    wait_stream_checked(base + 2, 6);
+    require(zero_channels >= 130, "zero words of ring B's cut frame taken at loc_out");
+    ring_restore(RING_B, 1'b0);
+    wait_frames(8);
+    status_steady("ring B back after its cut");
+
+    // the last choice is ring B at the line reset and ring A after it
+    base = current_frame(RING_A) + 2;
+    force_group(RING_A, base, 8, 1);
+    wait_stream_checked(base + 1, 6);
+    // off the clock edge, like every other reset, to keep the neighbour out of a race
+    #(1.7);
+    restart_with_skew(0, real'(random_range(0, FRAME_WORDS - 1)));
+    from = channels_from;
+    program_channels(0);
+    wait_forwarding(8);
+    wait_stream_known(6);
+    wait_stream_checked(stream_frame + 6, 8);
+    require(channels_from[RING_A] - from[RING_A] > 500 && channels_from[RING_B] == from[RING_B], "ring A taken on ties after the line reset");
+    require(forced_count < 64, "forced errors within the plan's size");
+  endtask
+
   task automatic run_xcheck();
     xcheck_enabled = 1'b1;
     power_up(100, 16'h0010);
@@ -3450,7 +3802,10 @@
       parity_groups_checked[ring] = 0;
       poison_lanes_checked[ring] = 0;
     end
-    for (int k = 0; k < KEPT; k++) timeline_tag[k] = -1;
+    for (int k = 0; k < KEPT; k++) begin
+      timeline_tag[k] = -1;
+      choice_tag[k] = -1;
+    end
     random_state = mix(seed, 32'h0BE4C7, 32'h1) | 32'h1;
   endfunction
 
@@ -3500,6 +3855,8 @@
   endtask
 
   task automatic run_port_cases();
+    run_merge_rule();
+    port_case_gap();
     run_mergestart();
     port_case_gap();
     run_eqload();
@@ -3546,6 +3903,7 @@
       "local": run_local();
       "resets": run_resets();
       "poison": run_poison();
+      "merge_rule": run_merge_rule();
       "rejoin": run_rejoin();
       "alone": run_alone();
       "xcheck": run_xcheck();
@@ -3570,6 +3928,7 @@
              forwarded_frames[RING_B], idle_frames[RING_B], words_checked[RING_B], adds_checked[RING_B], parity_groups_checked[RING_B], poison_lanes_checked[RING_B]);
     $display("  loc_out: %0d streams checked, %0d unchecked, %0d channels checked, %0d nonzero; loc_in: %0d words",
              streams_checked, streams_unchecked, channels_checked, channels_nonzero, locals_accepted);
+    $display("  merge: %0d channels checked from ring A, %0d from ring B, %0d zero words of a cut ring", channels_from[RING_A], channels_from[RING_B], zero_channels);
     $display("  apb: %0d accesses, %0d register checks; %0d frame offsets, %0d messages sent on a ring, %0d received; %0d decodes",
              apb_accesses, registers_checked, offsets_checked, messages_sent, messages_received, decodes);
     if (hop_latency_max >= 0) $display("  hop latency %0d to %0d cycles over the forwarded frames", hop_latency_min, hop_latency_max);
