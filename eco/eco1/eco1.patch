diff --git a/rtl/merge_select.sv b/rtl/merge_select.sv
index e71a377..0507973 100644
--- a/rtl/merge_select.sv
+++ b/rtl/merge_select.sv
@@ -9,8 +9,14 @@ module merge_select (
   output logic       choose_b
 );
 
-  // Only a_in, a_failed and b_in decide the base rule. The other inputs stay at the ports so that a rule
-  // ranking the rings by corrected symbols replaces this module alone.
-  assign choose_b = b_in && (!a_in || a_failed);
+  logic a_wins;
+  logic b_wins;
+
+  // decoded before failed, then fewer corrected symbols
+  assign a_wins = a_in && (!b_in || (!a_failed && (b_failed || (a_count < b_count))));
+  assign b_wins = b_in && (!a_in || (!b_failed && (a_failed || (b_count < a_count))));
+
+  // a tie, two failed groups or no ring at all keep the last choice
+  assign choose_b = b_wins || (!a_wins && last_b);
 
 endmodule
diff --git a/tb/unit/merge_select_tb.sv b/tb/unit/merge_select_tb.sv
new file mode 100644
index 0000000..d6197b9
--- /dev/null
+++ b/tb/unit/merge_select_tb.sv
@@ -0,0 +1,56 @@
+module merge_select_tb;
+
+  localparam int CASES = 1 << 15;
+
+  logic       a_in;
+  logic [4:0] a_count;
+  logic       a_failed;
+  logic       b_in;
+  logic [4:0] b_count;
+  logic       b_failed;
+  logic       last_b;
+  logic       choose_b;
+
+  // one expected choice per case, bit 0 of the case index is last_b
+  logic expected [CASES];
+
+  merge_select dut (.*);
+
+  int failures = 0;
+  int choices_b = 0;
+  string vectors;
+
+  initial begin
+    if (!$value$plusargs("vectors=%s", vectors)) begin
+      vectors = "merge_select.bin";
+    end
+    for (int index = 0; index < CASES; index++) begin
+      expected[index] = 1'bx;
+    end
+    $readmemb(vectors, expected);
+
+    for (int index = 0; index < CASES; index++) begin
+      {a_in, a_count, a_failed, b_in, b_count, b_failed, last_b} = 15'(index);
+      #1;
+      if (choose_b !== expected[index]) begin
+        failures++;
+        if (failures <= 20) begin
+          $display("FAIL a_in %0b a_count %0d a_failed %0b b_in %0b b_count %0d b_failed %0b last_b %0b: choose_b %b, model %b",
+                   a_in, a_count, a_failed, b_in, b_count, b_failed, last_b, choose_b, expected[index]);
+        end
+      end
+      if (choose_b === 1'b1) begin
+        choices_b++;
+      end
+    end
+
+    $display("merge_select_tb: %0d cases, %0d choose ring B, %0d failures", CASES, choices_b, failures);
+    if (failures == 0) begin
+      $display("PASS merge_select");
+    end else begin
+      $error("FAIL merge_select");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/unit/run_merge_select.sh b/tb/unit/run_merge_select.sh
new file mode 100755
index 0000000..d19599c
--- /dev/null
+++ b/tb/unit/run_merge_select.sh
@@ -0,0 +1,32 @@
+#!/bin/sh
+# usage: tb/unit/run_merge_select.sh [build folder]
+set -e
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${1:-$root/build/unit/merge_select}
+
+mkdir -p "$build"
+cd "$build"
+
+# the model's choice for every input value, where a group with no ring keeps the last choice
+PYTHONPATH="$root" python3 - <<'PYTHON' > merge_select.bin
+from model import chiloe_model as model
+from model.frame import GroupStatus
+
+for index in range(1 << 15):
+    fields = [(index >> shift) & mask for shift, mask in ((14, 1), (9, 31), (8, 1), (7, 1), (2, 31), (1, 1), (0, 1))]
+    a_in, a_count, a_failed, b_in, b_count, b_failed, last_b = fields
+    status_a = GroupStatus(a_count, (bool(a_failed), False, False, False)) if a_in else None
+    status_b = GroupStatus(b_count, (False, False, False, bool(b_failed))) if b_in else None
+    last = "b" if last_b else "a"
+    choice = model.merge_select_eco1(status_a, status_b, last) or last
+    print(int(choice == "b"))
+PYTHON
+
+verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
+  --top-module merge_select_tb --Mdir obj \
+  "$root/rtl/merge_select.sv" "$root/tb/unit/merge_select_tb.sv" > verilate.log 2>&1 || { tail -40 verilate.log; exit 1; }
+
+./obj/Vmerge_select_tb +vectors=merge_select.bin > run.log 2>&1 || true
+grep -E '^(merge_select_tb|PASS|FAIL)' run.log
+grep -q '^PASS merge_select' run.log
diff --git a/tests/model/test_merge_eco1.py b/tests/model/test_merge_eco1.py
new file mode 100644
index 0000000..789d607
--- /dev/null
+++ b/tests/model/test_merge_eco1.py
@@ -0,0 +1,330 @@
+import itertools
+import random
+
+from model import chiloe_model as model
+from model import frame
+from model.frame import GroupStatus
+
+START = 0x0300
+FAIL = "fail"
+TAGS = {"a": 0xA, "b": 0xB}
+
+# one dropped slot in each audio group, on the channel of the group's number
+PROBES = {group: frame.DATA_WORDS * group + 100 - frame.AUDIO_FIRST for group in range(9)}
+
+# a two-word mailbox window at control words 30 and 31, both in group 9
+WINDOW = 30
+WINDOW_GROUP = 9
+
+
+class Choices:
+    """The eco1 rule, keeping the choices of the last frame."""
+
+    def __init__(self):
+        self.made = []
+
+    def __call__(self, status_a, status_b, last_choice):
+        choice = model.merge_select_eco1(status_a, status_b, last_choice)
+        self.made.append(choice)
+        return choice
+
+
+def ring_frame(ring, counter, idle=False, message=False):
+    tag = TAGS[ring]
+    audio = [tag << 24 | slot for slot in range(frame.AUDIO_SLOTS)]
+    control = [tag << 24 | 0x100000 | index for index in range(frame.CONTROL_WORDS)]
+    if message:
+        control[WINDOW] |= model.MESSAGE_MARK
+    return frame.build_frame(counter, idle=idle, audio=audio, control=control)
+
+
+def with_errors(words, groups, seed):
+    """Received frame whose groups decode with the given corrected-symbol count, or fail."""
+    rng = random.Random(seed)
+    received = list(words)
+    for group, count in groups.items():
+        if count == FAIL:
+            lanes = [(0, 6)]
+        else:
+            lanes = [(lane, min(4, count - 4 * lane)) for lane in range(frame.LANES) if count > 4 * lane]
+        for lane, symbols in lanes:
+            for offset in rng.sample(range(frame.GROUP_WORDS), symbols):
+                received[group * frame.GROUP_WORDS + offset] ^= rng.randrange(1, 256) << (8 * lane)
+    decoded = frame.decode_frame(received)
+    for group, count in groups.items():
+        status = decoded.status[group]
+        if count == FAIL:
+            assert status.failed
+        else:
+            assert not status.failed and status.count == count
+    return received
+
+
+def step(state, select, rx_a, rx_b, delay=None, writes=()):
+    select.made = []
+    inputs = model.StepInputs(rx={"a": rx_a, "b": rx_b}, delay=delay or {}, writes=list(writes))
+    return model.next_state(state, inputs, select), select.made
+
+
+def frames(counter, errors_a=None, errors_b=None, seed=0, **kwargs):
+    words_a = ring_frame("a", counter, **kwargs)
+    words_b = ring_frame("b", counter, **kwargs)
+    if errors_a:
+        words_a = with_errors(words_a, errors_a, seed)
+    if errors_b:
+        words_b = with_errors(words_b, errors_b, seed + 1)
+    return words_a, words_b
+
+
+def locked(select, writes=()):
+    """Both rings locked and clean, one step short of the first merged frame."""
+    state = model.reset_state()
+    for index in range(2):
+        state, made = step(state, select, *frames(START + index), writes=writes if index == 0 else ())
+        assert made == []
+    return state
+
+
+def spec_rule(status_a, status_b, last_choice):
+    if status_a is None and status_b is None:
+        return None
+    if status_b is None:
+        return "a"
+    if status_a is None:
+        return "b"
+    if status_a.failed and status_b.failed:
+        return last_choice
+    if status_a.failed != status_b.failed:
+        return "b" if status_a.failed else "a"
+    if status_a.count != status_b.count:
+        return "a" if status_a.count < status_b.count else "b"
+    return last_choice
+
+
+def test_rule_for_every_input():
+    statuses = [None]
+    for count, failed in itertools.product(range(32), (False, True)):
+        statuses.append(GroupStatus(count, (False, failed, False, False)))
+    for status_a, status_b, last in itertools.product(statuses, statuses, ("a", "b")):
+        assert model.merge_select_eco1(status_a, status_b, last) == spec_rule(status_a, status_b, last)
+
+
+def test_fewer_corrections_and_ties():
+    select = Choices()
+    state = locked(select)
+    errors_a = {1: 2, 3: 3, 4: 0, 6: 16, 8: 4}
+    errors_b = {1: 1, 3: 3, 4: 1, 6: 15, 8: 5}
+    state, made = step(state, select, *frames(START + 2, errors_a, errors_b, seed=1))
+    assert state.merge.rings == ("a", "b")
+    assert made == ["a", "b", "b", "b", "a", "a", "b", "b", "a", "a"]
+    assert state.merge.last_choice == "a"
+
+
+def test_failed_group_loses_to_any_count():
+    select = Choices()
+    state = locked(select)
+    errors_a = {1: FAIL, 2: 16, 4: FAIL}
+    errors_b = {1: 16, 2: FAIL, 4: 0}
+    state, made = step(state, select, *frames(START + 2, errors_a, errors_b, seed=2))
+    assert made == ["a", "b", "a", "a", "b", "b", "b", "b", "b", "b"]
+
+
+def test_both_failed_keeps_last_choice():
+    select = Choices()
+    state = locked(select)
+    errors_a = {1: FAIL, 2: FAIL, 4: 1, 5: FAIL}
+    errors_b = {1: FAIL, 2: FAIL, 3: 2, 5: FAIL}
+    state, made = step(state, select, *frames(START + 2, errors_a, errors_b, seed=3))
+    assert made == ["a", "a", "a", "a", "b", "b", "b", "b", "b", "b"]
+
+
+def test_merged_words_follow_the_choice():
+    select = Choices()
+    writes = []
+    for group, slot in PROBES.items():
+        writes.append((model.REG_SLOT_TABLE + 4 * (slot // 2), (1 << 14 | group) << (16 * (slot % 2))))
+    state = locked(select, writes)
+    errors_a = {0: 1, 3: FAIL, 6: 2}
+    errors_b = {0: 2, 2: 1, 6: 1}
+    state, made = step(state, select, *frames(START + 2, errors_a, errors_b, seed=4))
+    state, _ = step(state, select, *frames(START + 3))
+    output = model.local_output(state)
+    assert made[:9] == ["a", "a", "a", "b", "b", "b", "b", "b", "b"]
+    for group, slot in PROBES.items():
+        assert output[group] == TAGS[made[group]] << 24 | slot
+
+
+def test_idle_ring_is_left_out():
+    select = Choices()
+    state = model.reset_state()
+    for index in range(8):
+        counter = START + index
+        words_a = with_errors(ring_frame("a", counter, idle=True), {2: 2}, index)
+        words_b = with_errors(ring_frame("b", counter), {2: 3, 5: 4}, index)
+        state, made = step(state, select, words_a, words_b)
+    assert state.merge.rings == ("b",)
+    assert made == ["b"] * frame.GROUPS
+    assert model.read_register(state, model.REG_STATUS) >> 5 & 3 == 2
+    assert model.read_register(state, model.REG_CORRECTED_A) == 0
+    assert model.read_register(state, model.REG_CORRECTED_B) == 2 * 7
+
+
+def test_unlocked_ring_is_left_out():
+    select = Choices()
+    state = model.reset_state()
+    for index in range(7):
+        words_b = with_errors(ring_frame("b", START + index), {1: 4, 7: 2}, index)
+        state, made = step(state, select, None, words_b)
+    assert not state.receivers["a"].locked
+    assert state.merge.rings == ("b",)
+    assert made == ["b"] * frame.GROUPS
+
+
+def test_ring_out_of_merge_by_lead():
+    select = Choices()
+    state = model.reset_state()
+    for index in range(4):
+        words_a, words_b = frames(START + index, errors_b={3: 4}, seed=10 + index)
+        state, made = step(state, select, words_a, words_b, delay={"a": 0, "b": 1100})
+    assert state.merge.rings == ("b",)
+    assert made == ["b"] * frame.GROUPS
+    assert model.read_register(state, model.REG_DESKEW_EVENTS) & 0xFFFF > 0
+
+
+def test_lagging_ring_that_does_not_fit():
+    select = Choices()
+    state = model.reset_state()
+    for index in range(7):
+        state, made = step(state, select, ring_frame("a", START + index), None)
+    assert state.merge.rings == ("a",)
+    for index in range(7, 11):
+        words_a, words_b = frames(START + index, errors_a={0: 2, 4: 3}, seed=20 + index)
+        state, made = step(state, select, words_a, words_b, delay={"b": 1100})
+    assert state.receivers["b"].locked
+    assert state.merge.rings == ("a",)
+    assert made == ["a"] * frame.GROUPS
+
+
+def test_first_group_after_reset_is_ring_a():
+    select = Choices()
+    state = locked(select)
+    state, made = step(state, select, *frames(START + 2, {4: 1}, {}, seed=30))
+    assert made[0] == "a" and made[-1] == "b"
+    assert model.reset_state().merge.last_choice == "a"
+
+    # the same after a reset that followed a choice of ring B
+    state = locked(select)
+    state, made = step(state, select, *frames(START + 2))
+    assert made == ["a"] * frame.GROUPS
+
+
+def test_first_group_after_rejoin_keeps_the_ring_that_stayed():
+    select = Choices()
+    state = locked(select)
+    state, made = step(state, select, *frames(START + 2))
+    assert made == ["a"] * frame.GROUPS
+
+    # ring A lost: dead link, then out of lock
+    index = 3
+    for _ in range(6):
+        state, made = step(state, select, None, ring_frame("b", START + index))
+        index += 1
+    assert state.merge.rings == ("b",)
+    assert made == ["b"] * frame.GROUPS
+
+    # ring A returns clean, so every group of its first merged frame ties
+    while "a" not in state.merge.rings:
+        state, made = step(state, select, *frames(START + index))
+        index += 1
+        assert index < 20
+    assert made == ["b"] * frame.GROUPS
+
+    # a later group with fewer corrections on A moves the choice
+    state, made = step(state, select, *frames(START + index, {}, {6: 1}, seed=40))
+    assert made == ["b"] * 6 + ["a"] * 4
+
+
+def test_lagging_ring_that_fits_rejoins_with_the_last_choice():
+    select = Choices()
+    state = model.reset_state()
+    for index in range(7):
+        state, made = step(state, select, None, ring_frame("b", START + index))
+    assert made == ["b"] * frame.GROUPS
+    index = 7
+    while "a" not in state.merge.rings:
+        state, made = step(state, select, *frames(START + index), delay={"a": 300})
+        index += 1
+        assert index < 20
+    assert model.read_register(state, model.REG_DESKEW_EVENTS) >> 16 == 1
+    assert made == ["b"] * frame.GROUPS
+
+
+def test_merge_restart_keeps_last_choice():
+    select = Choices()
+    state = locked(select)
+    state, made = step(state, select, *frames(START + 2, {2: 1}, {}, seed=50))
+    assert state.merge.last_choice == "b"
+    index = 3
+    for _ in range(5):
+        state, made = step(state, select, None, None)
+        index += 1
+    assert not state.merge.active
+    while not state.merge.active:
+        state, made = step(state, select, *frames(START + index))
+        index += 1
+        assert index < 20
+    assert made == ["b"] * frame.GROUPS
+
+
+def test_counters_and_status_as_base():
+    sequence = []
+    for index in range(8):
+        errors_a = {1: 2, 3: FAIL} if index % 2 else {5: 1}
+        errors_b = {1: 1, 3: 4, 7: FAIL} if index % 3 else {}
+        sequence.append(frames(START + index, errors_a, errors_b, seed=60 + index))
+    results = {}
+    for name, select in (("base", model.merge_select_base), ("eco1", model.merge_select_eco1)):
+        state = model.reset_state()
+        for words_a, words_b in sequence:
+            state = model.next_state(state, model.StepInputs(rx={"a": words_a, "b": words_b}), select)
+        registers = (model.REG_STATUS, model.REG_CORRECTED_A, model.REG_CORRECTED_B, model.REG_UNCORRECTABLE_A, model.REG_UNCORRECTABLE_B)
+        results[name] = [model.read_register(state, register) for register in registers]
+    assert results["base"] == results["eco1"]
+    assert results["eco1"][1:] == [9, 20, 3, 4]
+
+
+def test_mailbox_capture_from_the_chosen_ring():
+    select = Choices()
+    state = locked(select, [(model.REG_MBX_WINDOW, 2 << 8 | WINDOW)])
+    release = [(model.REG_MBX_CONTROL, 2)]
+    first = model.MESSAGE_MARK | 0xB << 24 | 0x100000 | WINDOW
+
+    # fewer corrections on B: the message is B's
+    words_a, words_b = frames(START + 2, {WINDOW_GROUP: 2}, {WINDOW_GROUP: 0}, seed=70, message=True)
+    state, made = step(state, select, words_a, words_b)
+    assert made[WINDOW_GROUP] == "b"
+    assert model.read_register(state, model.REG_STATUS) >> 7 & 1
+    assert model.read_register(state, model.REG_RX_MAILBOX) == first
+    assert model.read_register(state, model.REG_RX_MAILBOX + 4) == 0xB << 24 | 0x100000 | WINDOW + 1
+    state, made = step(state, select, *frames(START + 3), writes=release)
+
+    # failed on A after a choice of A: taken from B, whatever its count
+    words_a, words_b = frames(START + 4, {5: 0, WINDOW_GROUP: FAIL}, {5: 1, WINDOW_GROUP: 4}, seed=71, message=True)
+    state, made = step(state, select, words_a, words_b)
+    assert made[5:] == ["a", "a", "a", "a", "b"]
+    assert model.read_register(state, model.REG_RX_MAILBOX) == first
+    state, made = step(state, select, *frames(START + 5), writes=release)
+
+    # a tie after a choice of B keeps B
+    state, made = step(state, select, *frames(START + 6, message=True))
+    assert made == ["b"] * frame.GROUPS
+    assert model.read_register(state, model.REG_RX_MAILBOX) == first
+    state, made = step(state, select, *frames(START + 7), writes=release)
+    assert model.read_register(state, model.REG_MBX_EVENTS) == 0x00000003
+
+    # failed on both rings: lost, and the mailbox stays empty
+    words_a, words_b = frames(START + 8, {WINDOW_GROUP: FAIL}, {WINDOW_GROUP: FAIL}, seed=72, message=True)
+    state, made = step(state, select, words_a, words_b)
+    assert made[WINDOW_GROUP] == "b"
+    assert not model.read_register(state, model.REG_STATUS) >> 7 & 1
+    assert model.read_register(state, model.REG_MBX_EVENTS) == 0x00010003
