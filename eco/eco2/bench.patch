--- a/tb/tb_frame.sv
+++ b/tb/tb_frame.sv
@@ -24,7 +24,7 @@
   localparam logic [12:0] REG_MBX_CONTROL = 13'h014;
   localparam logic [12:0] REG_MBX_FRAME = 13'h018;
   localparam logic [12:0] REG_TX_OFFSET = 13'h01C;
-  localparam logic [12:0] REG_RESERVED = 13'h030;
+  localparam logic [12:0] REG_UNCORRECTABLE_FLAGS = 13'h030;
   localparam logic [12:0] REG_CORRECTED_A = 13'h040;
   localparam logic [12:0] REG_CORRECTED_B = 13'h044;
   localparam logic [12:0] REG_UNCORRECTABLE_A = 13'h048;
--- a/tb/chiloe_fmx_tb.sv
+++ b/tb/chiloe_fmx_tb.sv
@@ -2333,6 +2333,7 @@
     reg_write(REG_CORRECTED_B, '0);
     reg_write(REG_UNCORRECTABLE_A, '0);
     reg_write(REG_UNCORRECTABLE_B, '0);
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h3);
     reg_write(REG_HEADER_MISMATCH, '0);
     reg_write(REG_STREAM_EVENTS, '0);
     reg_write(REG_DESKEW_EVENTS, '0);
@@ -2484,6 +2485,305 @@
     reg_expect(REG_CORRECTED_B, 32'(corrected_b), '1, "CORRECTED_B");
     reg_expect(REG_UNCORRECTABLE_A, 32'(failed_a), '1, "UNCORRECTABLE_A");
     reg_expect(REG_UNCORRECTABLE_B, 32'(failed_b), '1, "UNCORRECTABLE_B");
+    reg_expect(REG_UNCORRECTABLE_FLAGS, {30'd0, failed_b != 0, failed_a != 0}, '1, "UNCORRECTABLE_FLAGS");
+  endtask
+
+  // a flag is set exactly when its counter has moved since both were last cleared
+  task automatic flags_agree(input logic [1:0] moved, input string name);
+    logic [31:0] failed_a;
+    logic [31:0] failed_b;
+    reg_read(REG_UNCORRECTABLE_A, failed_a);
+    reg_read(REG_UNCORRECTABLE_B, failed_b);
+    if ((moved[0] && failed_a == 0) || (moved[1] && failed_b == 0)) begin
+      mismatch($sformatf("%s: UNCORRECTABLE_A %0d, UNCORRECTABLE_B %0d, expected failed groups on %s", name, failed_a, failed_b,
+                         moved == 2'b11 ? "both rings" : moved[0] ? "ring A" : "ring B"));
+    end
+    reg_expect(REG_UNCORRECTABLE_FLAGS, {30'd0, failed_b != 0, failed_a != 0}, '1, {"UNCORRECTABLE_FLAGS ", name});
+  endtask
+
+  // clearing writes swept across failed groups of ring A
+  // A clear of UNCORRECTABLE_A loses the group exactly when it lands in the cycle of the count or later, so counter
+  // trials place that cycle in tau, the time from the group's last word to the pclk rise before the write.
+  // Flag trials are judged against it, which takes a write to 0x030 to land after the same delay as one to the counter.
+  // Read trials take a read to act after that delay too, so a read in the cycle of the count returns the value before
+  // the group and the next read the value after it.
+  localparam int SWEEP_FRAMES = 6;
+  localparam int SWEEP_TRIALS = SWEEP_FRAMES * (GROUPS - 1);
+  real sweep_kept;
+  real sweep_lost;
+  real flag_tau [SWEEP_TRIALS];
+  bit flag_set [SWEEP_TRIALS];
+  int flag_trials;
+  real counter_tau [SWEEP_TRIALS];
+  bit counter_kept [SWEEP_TRIALS];
+  int counter_trials;
+  real read_tau [SWEEP_TRIALS];
+  bit read_flags [SWEEP_TRIALS];
+  bit read_before [SWEEP_TRIALS];
+  int read_trials;
+
+  function automatic longint group_last(input int frame_number, input int group);
+    return frame_time(frame_number) + longint'(group * GROUP_WORDS + GROUP_WORDS - 1);
+  endfunction
+
+  // failed lanes of a group by the reference decoder, since six errors can still be miscorrected
+  function automatic int failed_lanes(input int ring, input int frame_number, input int group);
+    if (rx_tag[ring][frame_number % HISTORY] != frame_number) return 0;
+    return $countones(rx_fail[ring][frame_number % HISTORY][group]);
+  endfunction
+
+  function automatic real edge_ns(input longint at_cycle);
+    return (real'(at_cycle) - 0.5) * period_ns;
+  endfunction
+
+  // first tau at or after low that falls on a pclk rise
+  function automatic real rise_tau(input real origin, input real low);
+    real first;
+    first = pclk_phase_ns + pclk_period_ns / 2.0;
+    return first + pclk_period_ns * $ceil((origin + low - first) / pclk_period_ns) - origin;
+  endfunction
+
+  task automatic sweep_trial(input bit flag_write, input longint last, input real tau, input longint settle,
+                             output logic [31:0] counter, output logic [31:0] flags);
+    real start;
+    if (flag_write) reg_write(REG_UNCORRECTABLE_A, '0);
+    else reg_write(REG_UNCORRECTABLE_FLAGS, 32'h1);
+    start = edge_ns(last) + tau;
+    if ($realtime > start - 1.0) mismatch($sformatf("sweep trial for a write at %0.2f ns started too late", tau));
+    else #(start - 1.0 - $realtime);
+    @(posedge pclk);
+    if ($realtime - start > 0.002 || start - $realtime > 0.002) mismatch("pclk rise of a sweep trial off its time");
+    if (flag_write) reg_write(REG_UNCORRECTABLE_FLAGS, 32'h1);
+    else reg_write(REG_UNCORRECTABLE_A, '0);
+    wait (cycle >= settle);
+    reg_read(REG_UNCORRECTABLE_A, counter);
+    reg_read(REG_UNCORRECTABLE_FLAGS, flags);
+  endtask
+
+  task automatic read_trial(input bit flag_read, input longint last, input real tau, input longint settle,
+                            output logic [31:0] seen, output logic [31:0] next, output logic [31:0] counter, output logic [31:0] flags);
+    real start;
+    reg_write(REG_UNCORRECTABLE_A, '0);
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h1);
+    start = edge_ns(last) + tau;
+    if ($realtime > start - 1.0) mismatch($sformatf("sweep trial for a read at %0.2f ns started too late", tau));
+    else #(start - 1.0 - $realtime);
+    @(posedge pclk);
+    if ($realtime - start > 0.002 || start - $realtime > 0.002) mismatch("pclk rise of a sweep trial off its time");
+    reg_read(flag_read ? REG_UNCORRECTABLE_FLAGS : REG_UNCORRECTABLE_A, seen);
+    reg_read(flag_read ? REG_UNCORRECTABLE_FLAGS : REG_UNCORRECTABLE_A, next);
+    wait (cycle >= settle);
+    reg_read(REG_UNCORRECTABLE_A, counter);
+    reg_read(REG_UNCORRECTABLE_FLAGS, flags);
+  endtask
+
+  task automatic flags_sweep();
+    logic [31:0] data;
+    logic [31:0] counter;
+    logic [31:0] flags;
+    logic [31:0] seen;
+    logic [31:0] next;
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    longint last;
+    longint previous;
+    int frame_number;
+    int first_frame;
+    int write_cycles;
+    int reach;
+    int polls;
+    int lanes;
+    int flag_meets;
+    int counter_meets;
+    int flag_before;
+    int flag_after;
+    int read_meets;
+    int counter_read_meets;
+    real origin;
+    real earliest;
+    real read_earliest;
+    real middle;
+    real tau;
+    real meet;
+    real refine;
+    bit flag_write;
+    bit reading;
+    bit flag_read;
+
+    // poll the counter across one failed group, with ring B's flag set for the whole sweep
+    forced_count = 0;
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h3);
+    frame_number = current_frame(RING_A) + 2;
+    force_errors(RING_B, frame_number, 2, 1, 6, 1'b0);
+    force_errors(RING_B, frame_number, 2, 2, 6, 1'b0);
+    force_errors(RING_A, frame_number, 6, 0, 6, 1'b0);
+    force_errors(RING_A, frame_number, 6, 1, 6, 1'b0);
+    last = group_last(frame_number, 6);
+    reg_write(REG_UNCORRECTABLE_A, '0);
+    write_cycles = int'(apb_completed - apb_started);
+    wait (cycle >= last - GROUP_WORDS);
+    previous = cycle;
+    data = '0;
+    polls = 0;
+    while (data === '0 && polls < 200) begin
+      reg_read(REG_UNCORRECTABLE_A, data);
+      if (data === '0) previous = apb_started;
+      polls++;
+    end
+    lanes = failed_lanes(RING_A, frame_number, 6);
+    if (data !== 32'(lanes)) mismatch($sformatf("UNCORRECTABLE_A reads %08h after a group with %0d failed lanes", data, lanes));
+    if (apb_completed <= last) mismatch("UNCORRECTABLE_A counted a group before its last word");
+    reach = int'(apb_completed - last) + 2;
+    sweep_kept = real'(previous - last - longint'(write_cycles) - 5) * period_ns - pclk_period_ns;
+    sweep_lost = real'(reach) * period_ns;
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h3, '1, "UNCORRECTABLE_FLAGS after failed groups on both rings");
+
+    // one trial on every group but group 0, choosing tau where it tells most
+    first_frame = current_frame(RING_A) + 1;
+    for (int f = 0; f < SWEEP_FRAMES; f++) begin
+      for (int g = 1; g < GROUPS; g++) force_errors(RING_A, first_frame + f, g, 0, 6, 1'b0);
+    end
+    flag_trials = 0;
+    counter_trials = 0;
+    flag_meets = 0;
+    counter_meets = 0;
+    flag_before = 0;
+    flag_after = 0;
+    read_trials = 0;
+    read_meets = 0;
+    for (int f = 0; f < SWEEP_FRAMES; f++) begin
+      for (int g = 1; g < GROUPS; g++) begin
+        last = group_last(first_frame + f, g);
+        origin = edge_ns(last);
+        earliest = $realtime - origin + real'(write_cycles + 8) * period_ns;
+        read_earliest = $realtime - origin + real'(2 * write_cycles + 8) * period_ns;
+        middle = (sweep_kept + sweep_lost) / 2.0;
+        refine = rise_tau(origin, middle - pclk_period_ns / 2.0);
+        if (refine <= sweep_kept || refine >= sweep_lost || refine < earliest) refine = -1.0;
+        meet = rise_tau(origin, sweep_lost);
+        if (meet >= sweep_kept + period_ns || meet < earliest) meet = -1.0;
+
+        // narrow the cycle of the count first, then clear or read in it, else clear on either side of it
+        reading = 1'b0;
+        if (refine >= 0.0 && (sweep_lost - sweep_kept > 2.0 || meet < 0.0)) begin
+          flag_write = 1'b0;
+          tau = refine;
+        end else if (meet >= 0.0) begin
+          tau = meet;
+          reading = meet >= read_earliest && read_meets < flag_meets + counter_meets;
+          if (reading) begin
+            flag_read = read_meets % 2 == 0;
+            read_meets++;
+          end else begin
+            flag_write = flag_meets <= 2 * counter_meets;
+            if (flag_write) flag_meets++;
+            else counter_meets++;
+          end
+        end else begin
+          flag_write = 1'b1;
+          if (flag_before <= flag_after) begin
+            tau = rise_tau(origin, sweep_kept - pclk_period_ns + 0.005);
+            flag_before++;
+          end else begin
+            tau = rise_tau(origin, sweep_lost + period_ns);
+            flag_after++;
+          end
+          if (tau < earliest) begin
+            wait (cycle >= last + reach);
+            continue;
+          end
+        end
+
+        // ring B's flag stays set, ring A's flag and counter are cleared ahead of the read
+        if (reading) begin
+          read_trial(flag_read, last, tau, last + reach, seen, next, counter, flags);
+          lanes = failed_lanes(RING_A, first_frame + f, g);
+          value_before = flag_read ? 32'h2 : 32'h0;
+          value_after = flag_read ? 32'h3 : 32'(lanes);
+          if (trace) $display("sweep %s read at %0.2f ns: %08h then %08h, %0d failed lanes", flag_read ? "flag" : "counter", tau, seen, next, lanes);
+          if (lanes == 0) continue;
+          read_tau[read_trials] = tau;
+          read_flags[read_trials] = flag_read;
+          read_before[read_trials] = seen === value_before;
+          read_trials++;
+          if (seen !== value_before && seen !== value_after) mismatch($sformatf("%s reads %08h in a read at %0.2f ns near a group with %0d failed lanes",
+                                                                  flag_read ? "UNCORRECTABLE_FLAGS" : "UNCORRECTABLE_A", seen, tau, lanes));
+          if (next !== value_after) mismatch($sformatf("%s reads %08h in the read after one at %0.2f ns, expected %08h",
+                                                 flag_read ? "UNCORRECTABLE_FLAGS" : "UNCORRECTABLE_A", next, tau, value_after));
+          if (counter !== 32'(lanes) || flags !== 32'h3) mismatch($sformatf("UNCORRECTABLE_A %08h and UNCORRECTABLE_FLAGS %08h after a read near a group with %0d failed lanes",
+                                                                            counter, flags, lanes));
+          continue;
+        end
+
+        sweep_trial(flag_write, last, tau, last + reach, counter, flags);
+        lanes = failed_lanes(RING_A, first_frame + f, g);
+        if (trace) $display("sweep %s write at %0.2f ns: counter %0d flags %0h, %0d failed lanes", flag_write ? "flag" : "counter", tau, counter, flags, lanes);
+        if (lanes == 0) continue;
+        if (flag_write) begin
+          flag_tau[flag_trials] = tau;
+          flag_set[flag_trials] = flags[0];
+          flag_trials++;
+          if (counter !== 32'(lanes)) mismatch($sformatf("UNCORRECTABLE_A reads %08h after a flag clear near a group with %0d failed lanes", counter, lanes));
+          if (flags[31:1] !== 31'h1) mismatch($sformatf("UNCORRECTABLE_FLAGS reads %08h after writing 1", flags));
+        end else begin
+          counter_tau[counter_trials] = tau;
+          counter_kept[counter_trials] = counter === 32'(lanes);
+          counter_trials++;
+          if (counter !== 32'(lanes) && counter !== 32'h0) mismatch($sformatf("UNCORRECTABLE_A reads %08h after a clear near a group with %0d failed lanes", counter, lanes));
+          if (counter === 32'(lanes) && tau > sweep_kept) sweep_kept = tau;
+          if (counter === 32'h0 && tau < sweep_lost) sweep_lost = tau;
+          if (flags !== 32'h3) mismatch($sformatf("UNCORRECTABLE_FLAGS reads %08h after a counter clear %0.2f ns after a failed group", flags, tau));
+        end
+      end
+    end
+
+    // flag clears from the counter's cycle on lose to the failure, later ones win
+    if (sweep_kept >= sweep_lost) mismatch($sformatf("UNCORRECTABLE_A kept a group to a clear at %0.2f ns and lost it to one at %0.2f ns", sweep_kept, sweep_lost));
+    flag_meets = 0;
+    counter_meets = 0;
+    flag_before = 0;
+    flag_after = 0;
+    for (int i = 0; i < flag_trials; i++) begin
+      if (flag_tau[i] < sweep_kept + period_ns) begin
+        flag_before++;
+        if (!flag_set[i]) mismatch($sformatf("ring A flag cleared by a write at %0.2f ns, in or before the cycle of the failed group", flag_tau[i]));
+      end
+      if (flag_tau[i] >= sweep_lost + period_ns) begin
+        flag_after++;
+        if (flag_set[i]) mismatch($sformatf("ring A flag still set after a write at %0.2f ns, after the cycle of the failed group", flag_tau[i]));
+      end
+      if (flag_tau[i] >= sweep_lost && flag_tau[i] < sweep_kept + period_ns) flag_meets++;
+    end
+    for (int i = 0; i < counter_trials; i++) begin
+      if (!counter_kept[i] && counter_tau[i] < sweep_kept + period_ns) counter_meets++;
+    end
+
+    // reads up to the counter's cycle return the value before the failure
+    read_meets = 0;
+    counter_read_meets = 0;
+    for (int i = 0; i < read_trials; i++) begin
+      if (read_tau[i] < sweep_kept + period_ns && !read_before[i]) begin
+        mismatch($sformatf("%s read at %0.2f ns, in or before the cycle of the failed group, returned the value after it",
+                           read_flags[i] ? "UNCORRECTABLE_FLAGS" : "UNCORRECTABLE_A", read_tau[i]));
+      end
+      if (read_tau[i] >= sweep_lost && read_tau[i] < sweep_kept + period_ns) begin
+        if (read_flags[i]) read_meets++;
+        else counter_read_meets++;
+      end
+    end
+    $display("flag sweep: %0d counter, %0d flag and %0d read trials, count between %0.2f and %0.2f ns, %0d flag and %0d counter clears and %0d flag and %0d counter reads in its cycle",
+             counter_trials, flag_trials, read_trials, sweep_kept, sweep_lost, flag_meets, counter_meets, read_meets, counter_read_meets);
+    require(flag_meets >= 2, "flag clears in the cycle of a failed group");
+    require(flag_after >= 1, "flag clears after the cycle of a failed group");
+    require(counter_meets >= 1, "counter clears in the cycle of a failed group");
+    require(read_meets >= 1, "flag reads in the cycle of a failed group");
+    require(counter_read_meets >= 1, "counter reads in the cycle of a failed group");
+
+    // each bit clears alone
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h2);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h0, 32'h2, "UNCORRECTABLE_FLAGS after clearing ring B");
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h1);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h0, '1, "UNCORRECTABLE_FLAGS after clearing ring A");
   endtask
 
   function automatic string counter_name(input int index);
@@ -2524,7 +2824,7 @@
     reg_expect(REG_ID, CHIP_ID, '1, "ID");
     reg_write(REG_ID, 32'hFFFFFFFF);
     reg_expect(REG_ID, CHIP_ID, '1, "ID after a write");
-    reg_expect(REG_RESERVED, '0, '1, "reserved 0x030");
+    flags_agree(2'b00, "in the register map");
     reg_expect(13'h0FC, '0, '1, "unmapped 0x0FC");
     reg_write(13'h0F0, 32'hDEADBEEF);
     reg_expect(13'h0F0, '0, '1, "unmapped 0x0F0 after a write");
@@ -2599,6 +2899,24 @@
                            total_failed[RING_A] - failed[RING_A], total_failed[RING_B] - failed[RING_B]);
     reg_expect(REG_HEADER_MISMATCH, '0, '1, "HEADER_MISMATCH after errors outside group 0");
 
+    // zeros leave the flags, a one clears its own ring's flag and neither touches the counters
+    require(total_failed[RING_A] > failed[RING_A] && total_failed[RING_B] > failed[RING_B], "failed groups on both rings");
+    reg_write(REG_UNCORRECTABLE_FLAGS, '0);
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'hFFFFFFFC);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h3, '1, "UNCORRECTABLE_FLAGS after writes of zero to bits 1 and 0");
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    reg_write(REG_IRQ_ENABLE, 32'hF);
+    wait_cycles(40);
+    reg_expect(REG_IRQ_STATUS, '0, '1, "IRQ_STATUS with both flags set");
+    if (apb_irq !== 1'b0) mismatch("apb_irq high with only the uncorrectable flags set");
+    reg_write(REG_IRQ_ENABLE, '0);
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h1);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h2, '1, "UNCORRECTABLE_FLAGS after clearing ring A");
+    reg_write(REG_UNCORRECTABLE_FLAGS, 32'h2);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h0, '1, "UNCORRECTABLE_FLAGS after clearing ring B");
+    reg_expect(REG_UNCORRECTABLE_A, 32'(total_failed[RING_A] - failed[RING_A]), '1, "UNCORRECTABLE_A after the flags were cleared");
+    reg_expect(REG_UNCORRECTABLE_B, 32'(total_failed[RING_B] - failed[RING_B]), '1, "UNCORRECTABLE_B after the flags were cleared");
+
     // group 0 of single frames, one ring at a time, and a group failing on both rings
     counters_clear();
     for (int ring = 0; ring < 2; ring++) begin
@@ -2636,6 +2954,9 @@
     require(outcome == "failed" || outcome == "miscorrected", {"group 0 lane 1 failed or miscorrected on ring B with its header hit, ", outcome});
     if (outcome == "miscorrected") $display("group 0 lane 1 of ring B frame %0d miscorrected", base + 2);
     header_mismatch_expect(headers, "HEADER_MISMATCH after headers hit inside failed or miscorrected groups");
+    reg_write(REG_UNCORRECTABLE_A, '0);
+    reg_write(REG_UNCORRECTABLE_B, '0);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h3, '1, "UNCORRECTABLE_FLAGS after the counters were cleared");
 
     // a decoded header that disagrees with the flywheel
     counters_clear();
@@ -2660,6 +2981,8 @@
     status_steady("after errors");
     require(poison_lanes_checked[RING_A] > 0 && poison_lanes_checked[RING_B] > 0, "poisoned lanes on both rings");
     require(streams_checked >= 12 && channels_nonzero > 1500, "local output streams");
+    flags_agree(2'b00, "after corrected errors only");
+    flags_sweep();
   endtask
 
   task automatic run_skew();
@@ -2716,6 +3039,7 @@
     status_steady("ring B lost");
     offset_expect();
     lock_changes_expect();
+    flags_agree(2'b10, "after ring B was cut mid-frame");
     reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS lock changed");
     if (apb_irq !== 1'b1) mismatch("apb_irq low with the lock change enabled and set");
     reg_write(REG_IRQ_STATUS, 32'h2);
@@ -2730,6 +3054,7 @@
 
     // reference ring A lost, 8.9 us behind B
     restart_with_skew(-1025, 600.0);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, '0, '1, "UNCORRECTABLE_FLAGS after the line reset");
     program_channels(-1);
     wait_forwarding(8);
     wait_stream_known(6);
@@ -2738,6 +3063,7 @@
     wait_frames(7);
     status_steady("ring A lost");
     offset_expect();
+    flags_agree(2'b01, "after ring A was cut mid-frame");
 
     // ring A carries valid idle frames, ring B the audio
     ring_restore(RING_A, 1'b1);
@@ -3193,6 +3519,7 @@
     bit done;
     int cut_cycles;
     int frame_number;
+    int base;
 
     // random start, then both resets at their minimum length
     configure_rings(320);
@@ -3223,7 +3550,13 @@
     program_channels(2);
     reg_write(REG_IRQ_ENABLE, 32'h2);
     reg_write(REG_TX_OFFSET, 32'h00000010);
+    base = current_frame(RING_A) + 1;
+    force_errors(RING_A, base, 2, 1, 6, 1'b0);
+    force_errors(RING_A, base, 2, 2, 7, 1'b0);
+    force_errors(RING_B, base, 7, 3, 5, 1'b1);
+    force_errors(RING_B, base, 7, 0, 6, 1'b0);
     wait_frames(3);
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h3, '1, "UNCORRECTABLE_FLAGS before the line reset");
 
     // every counter counts from a clearing write up to the line reset
     for (int i = 0; i < 9; i++) reg_write(REG_CORRECTED_A + 13'(4 * i), '0);
@@ -3268,7 +3601,13 @@
     reg_expect(REG_MBX_FRAME, '0, '1, "MBX_FRAME after the line reset");
     reg_expect(REG_MBX_WINDOW, '0, '1, "MBX_WINDOW after the line reset");
     reg_expect(REG_SLOT_TABLE, '0, '1, "SLOT_TABLE after the line reset");
+    reg_expect(REG_UNCORRECTABLE_FLAGS, '0, '1, "UNCORRECTABLE_FLAGS after the line reset");
     wait_forwarding(8);
+    base = current_frame(RING_A) + 1;
+    force_errors(RING_A, base, 5, 0, 7, 1'b0);
+    force_errors(RING_A, base, 5, 2, 6, 1'b0);
+    force_errors(RING_B, base, 1, 2, 6, 1'b0);
+    force_errors(RING_B, base, 1, 3, 5, 1'b1);
     wait_frames(3);
 
     // apb reset alone in mid-traffic, the line domain keeps its registers
@@ -3277,6 +3616,7 @@
     apb_reset_pulse(100.0);
     reg_expect(REG_TX_MAILBOX, 32'hCAFE0001, '1, "first access after the apb reset");
     reg_expect(REG_SLOT_TABLE + 13'(4 * 8), table_now[16] | (32'(table_now[17]) << 16), '1, "SLOT_TABLE after the apb reset");
+    reg_expect(REG_UNCORRECTABLE_FLAGS, 32'h3, '1, "UNCORRECTABLE_FLAGS after the apb reset");
     wait_frames(2);
 
     // both together, and each released first
@@ -3397,6 +3737,7 @@
     wait_frames(6);
     require(poison_lanes_checked[RING_A] == total_failed[RING_A] && poison_lanes_checked[RING_B] == total_failed[RING_B], "poisoned parity on every lane that failed");
     require(poison_lanes_checked[RING_A] >= 12 && poison_lanes_checked[RING_B] >= 12, "poisoned lanes on both rings");
+    flags_agree(2'b11, "after poisoned lanes on both rings");
   endtask
 
   task automatic run_xcheck();
--- a/tb/unit/register_file_tb.sv
+++ b/tb/unit/register_file_tb.sv
@@ -16,7 +16,7 @@
   localparam logic [12:0] MBX_CONTROL = 13'h014;
   localparam logic [12:0] MBX_FRAME = 13'h018;
   localparam logic [12:0] TX_OFFSET = 13'h01C;
-  localparam logic [12:0] RESERVED = 13'h030;
+  localparam logic [12:0] UNCORRECTABLE_FLAGS = 13'h030;
   localparam logic [12:0] CORRECTED_A = 13'h040;
   localparam logic [12:0] CORRECTED_B = 13'h044;
   localparam logic [12:0] UNCORRECTABLE_A = 13'h048;
@@ -648,8 +648,8 @@
     write_register(MBX_WINDOW, 32'h0000_0A20);
     expect_register(MBX_WINDOW, 32'h0000_0A20, "MBX_WINDOW");
     expect_register(MBX_CONTROL, 32'd0, "MBX_CONTROL reads zero");
-    write_register(RESERVED, 32'hFFFF_FFFF);
-    expect_register(RESERVED, 32'd0, "reserved register");
+    write_register(UNCORRECTABLE_FLAGS, 32'hFFFF_FFFF);
+    expect_register(UNCORRECTABLE_FLAGS, 32'd0, "no uncorrectable flag before a failed group");
     for (int i = 0; i < 8; i++) begin
       logic [12:0] unmapped [8];
       unmapped = '{13'h020, 13'h02C, 13'h034, 13'h064, 13'h0FC, 13'h180, 13'h1FC, 13'hFFC};
@@ -718,6 +718,66 @@
     expect_register(CORRECTED_B, 32'(count_b), "CORRECTED_B");
     expect_register(UNCORRECTABLE_A, 32'(failed_a), "UNCORRECTABLE_A");
     expect_register(UNCORRECTABLE_B, 32'(failed_b), "UNCORRECTABLE_B");
+    expect_register(UNCORRECTABLE_FLAGS, 32'h3, "failed groups set both uncorrectable flags");
+    write_register(UNCORRECTABLE_FLAGS, 32'hFFFF_FFFC);
+    expect_register(UNCORRECTABLE_FLAGS, 32'h3, "zeros leave the uncorrectable flags");
+    write_register(UNCORRECTABLE_FLAGS, 32'h1);
+    expect_register(UNCORRECTABLE_FLAGS, 32'h2, "a one clears ring A's flag alone");
+    write_register(UNCORRECTABLE_FLAGS, 32'h2);
+    expect_register(UNCORRECTABLE_FLAGS, 32'h0, "a one clears ring B's flag alone");
+    expect_register(UNCORRECTABLE_A, 32'(failed_a), "flag clears leave UNCORRECTABLE_A");
+    expect_register(UNCORRECTABLE_B, 32'(failed_b), "flag clears leave UNCORRECTABLE_B");
+
+    // ring counters wrap past 2^32 - 1, from values forced in near the top
+    // A register released after a force keeps the forced value until its next count.
+    @(posedge clk_line);
+    #1;
+    force u_regs.u_counters.corrected_a = 32'hFFFF_FFF0;
+    force u_regs.u_counters.uncorrectable_a = 32'hFFFF_FFFE;
+    force u_regs.u_counters.corrected_b = 32'hFFFF_FFFB;
+    force u_regs.u_counters.uncorrectable_b = 32'hFFFF_FFFC;
+    #1;
+    release u_regs.u_counters.corrected_a;
+    release u_regs.u_counters.uncorrectable_a;
+    release u_regs.u_counters.corrected_b;
+    release u_regs.u_counters.uncorrectable_b;
+    expect_register(CORRECTED_A, 32'hFFFF_FFF0, "CORRECTED_A preloaded");
+    expect_register(UNCORRECTABLE_A, 32'hFFFF_FFFE, "UNCORRECTABLE_A preloaded");
+    expect_register(CORRECTED_B, 32'hFFFF_FFFB, "CORRECTED_B preloaded");
+    expect_register(UNCORRECTABLE_B, 32'hFFFF_FFFC, "UNCORRECTABLE_B preloaded");
+    expect_register(UNCORRECTABLE_FLAGS, 32'd0, "no uncorrectable flag from a preload");
+
+    // ring A to the top, over it to zero, then on
+    pulse_status(1'b0, 5'd15, 3'd1);
+    expect_register(CORRECTED_A, 32'hFFFF_FFFF, "CORRECTED_A at the top");
+    expect_register(UNCORRECTABLE_A, 32'hFFFF_FFFF, "UNCORRECTABLE_A at the top");
+    expect_register(UNCORRECTABLE_FLAGS, 32'h1, "ring A's flag at the top of its counter");
+    write_register(UNCORRECTABLE_FLAGS, 32'h1);
+    pulse_status(1'b0, 5'd1, 3'd1);
+    expect_register(CORRECTED_A, 32'd0, "CORRECTED_A wraps to zero");
+    expect_register(UNCORRECTABLE_A, 32'd0, "UNCORRECTABLE_A wraps to zero");
+    expect_register(UNCORRECTABLE_FLAGS, 32'h1, "ring A's flag set by the group that wrapped its counter to zero");
+    pulse_status(1'b0, 5'd16, 3'd4);
+    expect_register(CORRECTED_A, 32'd16, "CORRECTED_A counts on after the wrap");
+    expect_register(UNCORRECTABLE_A, 32'd4, "UNCORRECTABLE_A counts on after the wrap");
+
+    // ring B over the top in one group, and a group without failures that wraps CORRECTED_B alone
+    write_register(UNCORRECTABLE_FLAGS, 32'h1);
+    pulse_status(1'b1, 5'd16, 3'd4);
+    expect_register(CORRECTED_B, 32'h0000_000B, "CORRECTED_B wraps");
+    expect_register(UNCORRECTABLE_B, 32'd0, "UNCORRECTABLE_B wraps to zero");
+    expect_register(UNCORRECTABLE_FLAGS, 32'h2, "ring B's flag set by the group that wrapped its counter");
+    write_register(UNCORRECTABLE_FLAGS, 32'h2);
+    force u_regs.u_counters.corrected_b = 32'hFFFF_FFFF;
+    #1;
+    release u_regs.u_counters.corrected_b;
+    pulse_status(1'b1, 5'd3, 3'd0);
+    expect_register(CORRECTED_B, 32'd2, "CORRECTED_B wraps on a group without failures");
+    expect_register(UNCORRECTABLE_B, 32'd0, "UNCORRECTABLE_B kept by a group without failures");
+    expect_register(UNCORRECTABLE_FLAGS, 32'd0, "no flag from a group without failures");
+    expect_register(CORRECTED_A, 32'd16, "CORRECTED_A kept while ring B wraps");
+    expect_register(UNCORRECTABLE_A, 32'd4, "UNCORRECTABLE_A kept while ring B wraps");
+    count_b = 2;
 
     for (int edge_index = 0; edge_index < 5; edge_index++) begin
       line_cycles(3);
