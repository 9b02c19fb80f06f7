diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -244,6 +244,10 @@
     .deskew_events(deskew_events),
     .stream_events(stream_events),
     .mailbox_events(mailbox_events),
+    .status_a_valid(status_a_valid),
+    .status_a_failed(status_a_failed),
+    .status_b_valid(status_b_valid),
+    .status_b_failed(status_b_failed),
     .mbx_base(mbx_base),
     .mbx_length(mbx_length),
     .tx_mailbox_write(tx_mailbox_write),
diff -ruN a/rtl/regs_bank.sv b/rtl/regs_bank.sv
--- a/rtl/regs_bank.sv	2026-12-25 19:25:19.000000000 +0000
+++ b/rtl/regs_bank.sv	2026-12-25 19:47:42.394494929 +0000
@@ -33,6 +33,12 @@
   input  logic [31:0] stream_events,
   input  logic [31:0] mailbox_events,
 
+  // uncorrectable flags
+  input  logic        status_a_valid,
+  input  logic [2:0]  status_a_failed,
+  input  logic        status_b_valid,
+  input  logic [2:0]  status_b_failed,
+
   // mailboxes
   output logic [7:0]  mbx_base,
   output logic [4:0]  mbx_length,
@@ -60,6 +66,7 @@
   localparam logic [10:0] ADDRESS_MBX_CONTROL = 11'h005;
   localparam logic [10:0] ADDRESS_MBX_FRAME = 11'h006;
   localparam logic [10:0] ADDRESS_TX_OFFSET = 11'h007;
+  localparam logic [10:0] ADDRESS_UNCORRECTABLE_FLAGS = 11'h00C;
   localparam logic [10:0] ADDRESS_CORRECTED_A = 11'h010;
   localparam logic [10:0] ADDRESS_CORRECTED_B = 11'h011;
   localparam logic [10:0] ADDRESS_UNCORRECTABLE_A = 11'h012;
@@ -77,12 +84,16 @@
   logic [3:0]  irq_set;
   logic [3:0]  irq_clear;
   logic [31:0] status;
+  logic [1:0]  uncorrectable_flags;
+  logic [1:0]  flag_set;
+  logic [1:0]  flag_clear;
 
   // write decode
   assign tx_mailbox_write = register_write && (access_address[10:4] == PAGE_TX_MAILBOX);
   assign tx_mailbox_arm = register_write && (access_address == ADDRESS_MBX_CONTROL) && access_data[0];
   assign rx_mailbox_release = register_write && (access_address == ADDRESS_MBX_CONTROL) && access_data[1];
   assign irq_clear = (register_write && (access_address == ADDRESS_IRQ_STATUS)) ? access_data[3:0] : 4'd0;
+  assign flag_clear = (register_write && (access_address == ADDRESS_UNCORRECTABLE_FLAGS)) ? access_data[1:0] : 2'd0;
 
   for (genvar c = 0; c < 9; c++) begin : g_clear
     assign counter_clear[c] = register_write && (access_address == ADDRESS_CORRECTED_A + 11'(c));
@@ -130,6 +141,21 @@
     end
   end
 
+  // uncorrectable flags
+  assign flag_set = {
+    status_b_valid && (status_b_failed != 3'd0),
+    status_a_valid && (status_a_failed != 3'd0)
+  };
+
+  // a failed group in the cycle of a clearing write keeps its flag set
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      uncorrectable_flags <= 2'd0;
+    end else begin
+      uncorrectable_flags <= (uncorrectable_flags & ~flag_clear) | flag_set;
+    end
+  end
+
   // read
   assign status = {
     23'd0,
@@ -159,6 +185,7 @@
         ADDRESS_MBX_WINDOW: register_read_data = {19'd0, mbx_length, mbx_base};
         ADDRESS_MBX_FRAME: register_read_data = {rx_frame, mbx_frame};
         ADDRESS_TX_OFFSET: register_read_data = {20'd0, tx_offset};
+        ADDRESS_UNCORRECTABLE_FLAGS: register_read_data = {30'd0, uncorrectable_flags};
         ADDRESS_CORRECTED_A: register_read_data = corrected_a;
         ADDRESS_CORRECTED_B: register_read_data = corrected_b;
         ADDRESS_UNCORRECTABLE_A: register_read_data = uncorrectable_a;
diff -ruN a/model/chiloe_model.py b/model/chiloe_model.py
--- a/model/chiloe_model.py	2026-12-25 19:25:19.000000000 +0000
+++ b/model/chiloe_model.py	2026-12-25 19:47:42.572385552 +0000
@@ -37,7 +37,7 @@
 REG_MBX_CONTROL = 0x014
 REG_MBX_FRAME = 0x018
 REG_TX_OFFSET = 0x01C
-REG_RESERVED = 0x030
+REG_UNCORRECTABLE_FLAGS = 0x030
 REG_CORRECTED_A = 0x040
 REG_CORRECTED_B = 0x044
 REG_UNCORRECTABLE_A = 0x048
@@ -135,6 +135,7 @@
     irq_status: int = 0
     irq_enable: int = 0
     counters: dict = field(default_factory=lambda: {name: 0 for fields in COUNTER_FIELDS.values() for name in fields})
+    uncorrectable_flags: dict = field(default_factory=lambda: {ring: False for ring in RINGS})
     tx_frames: dict = field(default_factory=lambda: {ring: None for ring in RINGS})
     local_out: list = None
 
@@ -291,6 +292,8 @@
         for status in decoded[ring].status:
             counters["corrected_" + ring] += status.count
             counters["uncorrectable_" + ring] += sum(status.lane_failed)
+            if status.failed:
+                state.uncorrectable_flags[ring] = True
 
     # group selection
     merged = [None] * frame.PAYLOAD_WORDS
@@ -416,6 +419,10 @@
     elif address in COUNTER_FIELDS:
         for name in COUNTER_FIELDS[address]:
             state.counters[name] = 0
+    elif address == REG_UNCORRECTABLE_FLAGS:
+        for position, ring in enumerate(RINGS):
+            if data >> position & 1:
+                state.uncorrectable_flags[ring] = False
     elif REG_TX_MAILBOX <= address < REG_TX_MAILBOX + 4 * MAILBOX_WORDS:
         if not mailbox.armed:
             mailbox.tx_words[(address - REG_TX_MAILBOX) // 4] = data & 0xFFFFFFFF
@@ -455,6 +462,8 @@
         return mailbox.armed_frame | mailbox.rx_frame << 16
     if address == REG_TX_OFFSET:
         return None
+    if address == REG_UNCORRECTABLE_FLAGS:
+        return sum(int(state.uncorrectable_flags[ring]) << position for position, ring in enumerate(RINGS))
     if address in COUNTER_FIELDS:
         names = COUNTER_FIELDS[address]
         if len(names) == 1:
diff -ruN a/tests/model/test_chiloe_model.py b/tests/model/test_chiloe_model.py
--- a/tests/model/test_chiloe_model.py	2026-12-25 19:25:19.000000000 +0000
+++ b/tests/model/test_chiloe_model.py	2026-12-25 19:48:08.499944964 +0000
@@ -262,7 +262,7 @@
     state = step(state, words, words, writes=[(model.REG_CORRECTED_A, 0)])
     assert model.read_register(state, model.REG_CORRECTED_A) == 0
     assert model.read_register(state, model.REG_ID) == 0x43464D58
-    assert model.read_register(state, model.REG_RESERVED) == 0
+    assert model.read_register(state, model.REG_UNCORRECTABLE_FLAGS) == 0
 
 
 def test_poison_seen_downstream():
@@ -304,3 +304,87 @@
         state = step(state, [0] * frame.FRAME_WORDS, audio_frame(START + 2 + miss))
         assert state.receivers["a"].locked
         assert state.merge.rings == ("b",)
+
+
+def flags(state):
+    return model.read_register(state, model.REG_UNCORRECTABLE_FLAGS)
+
+
+def test_uncorrectable_flag_is_sticky():
+    rng = random.Random(35)
+    state = locked_state()
+    words = audio_frame(START + 3)
+    state = step(state, corrupt(words, 2, 3, 6, rng), words)
+    assert model.read_register(state, model.REG_UNCORRECTABLE_A) == 1
+    assert flags(state) == 0b01
+    for index in range(4, 6):
+        words = audio_frame(START + index)
+        state = step(state, words, words)
+    assert flags(state) == 0b01
+
+    # only a one clears, and the counter and the flag clear apart
+    words = audio_frame(START + 6)
+    state = step(state, words, words, writes=[(model.REG_UNCORRECTABLE_A, 0), (model.REG_UNCORRECTABLE_FLAGS, 0b10)])
+    assert model.read_register(state, model.REG_UNCORRECTABLE_A) == 0
+    assert flags(state) == 0b01
+    words = audio_frame(START + 7)
+    state = step(state, words, words, writes=[(model.REG_UNCORRECTABLE_FLAGS, 0), (model.REG_UNCORRECTABLE_FLAGS, 0xFFFFFFFE)])
+    assert flags(state) == 0b01
+    words = audio_frame(START + 8)
+    state = step(state, words, words, writes=[(model.REG_UNCORRECTABLE_FLAGS, 0b01)])
+    assert flags(state) == 0
+
+
+def test_uncorrectable_flag_per_ring():
+    rng = random.Random(36)
+    state = locked_state()
+    words = audio_frame(START + 3)
+    state = step(state, words, corrupt(words, 9, 0, 7, rng))
+    assert model.read_register(state, model.REG_UNCORRECTABLE_B) == 1
+    assert flags(state) == 0b10
+    words = audio_frame(START + 4)
+    failed = corrupt(corrupt(words, 5, 1, 6, rng), 5, 2, 6, rng)
+    state = step(state, failed, words, writes=[(model.REG_UNCORRECTABLE_FLAGS, 0b10)])
+    assert model.read_register(state, model.REG_UNCORRECTABLE_A) == 2
+    assert flags(state) == 0b01
+    words = audio_frame(START + 5)
+    state = step(state, words, corrupt(words, 0, 3, 6, rng))
+    assert flags(state) == 0b11
+    words = audio_frame(START + 6)
+    state = step(state, words, words, writes=[(model.REG_UNCORRECTABLE_FLAGS, 0xFFFFFFFF)])
+    assert flags(state) == 0
+
+    # a failure after the clear sets the flag again
+    words = audio_frame(START + 7)
+    state = step(state, corrupt(words, 1, 1, 5, rng), words)
+    assert flags(state) == 0b01
+
+
+def test_corrected_groups_leave_flags_clear():
+    rng = random.Random(37)
+    state = locked_state()
+    words = audio_frame(START + 3)
+    received = corrupt(corrupt(words, 4, 0, 4, rng), 4, 1, 4, rng)
+    state = step(state, received, corrupt(words, 8, 2, 4, rng))
+    assert model.read_register(state, model.REG_CORRECTED_A) == 8
+    assert model.read_register(state, model.REG_CORRECTED_B) == 4
+    assert flags(state) == 0
+
+
+def test_uncorrectable_flag_follows_the_merge():
+    # failures before lock and on a ring outside the merge are neither counted nor flagged
+    rng = random.Random(38)
+    state = model.reset_state()
+    for index in range(2):
+        words = audio_frame(START + index)
+        received = corrupt(words, 3, 0, 6, rng)
+        assert frame.decode_frame(received).status[3].failed
+        state = step(state, received, received)
+    assert flags(state) == 0
+    state = locked_state()
+    for index in range(3, 6):
+        words = audio_frame(START + index)
+        state = step(state, words, corrupt(frame.build_frame(START + index, idle=True), 6, 2, 6, rng))
+    assert state.merge.rings == ("a",)
+    assert model.read_register(state, model.REG_UNCORRECTABLE_B) == 0
+    assert flags(state) == 0
