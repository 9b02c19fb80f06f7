eco1's bench adds run_merge_rule after run_poison, whose last lines eco2's bench changes, so that hunk is
carried here with eco2's lines as its context.

--- a/tb/chiloe_fmx_tb.sv
+++ b/tb/chiloe_fmx_tb.sv
@@ -4003,6 +4003,95 @@
     flags_agree(2'b11, "after poisoned lanes on both rings");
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
