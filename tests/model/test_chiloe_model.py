import random

from model import chiloe_model as model
from model import frame, rs_code

START = 0x0100


def table_write(slot, add=False, drop=False, delay=0, channel=0):
    """APB write that sets one slot entry and clears its neighbour in the same word."""
    entry = add << 15 | drop << 14 | delay << 8 | channel
    word = slot // 2
    value = entry << 16 if slot % 2 else entry
    return (model.REG_SLOT_TABLE + 4 * word, value)


def audio_frame(counter, audio=None, idle=False, control=None):
    return frame.build_frame(counter, idle=idle, audio=audio, control=control)


def step(state, rx_a, rx_b, **kwargs):
    return model.next_state(state, model.StepInputs(rx={"a": rx_a, "b": rx_b}, **kwargs))


def locked_state(writes=(), frames=3):
    state = model.reset_state()
    for index in range(frames):
        words = audio_frame(START + index)
        state = step(state, words, words, writes=list(writes) if index == 0 else [])
    return state


def corrupt(words, group, lane, count, rng):
    received = list(words)
    for offset in rng.sample(range(frame.GROUP_WORDS), count):
        received[group * frame.GROUP_WORDS + offset] ^= rng.randrange(1, 256) << (8 * lane)
    return received


def payload_word(words, index):
    return words[frame.word_index(index)]


def test_lock_and_idle_frames():
    state = model.reset_state()
    for index in range(2):
        words = audio_frame(START + index)
        state = step(state, words, words)
        assert not state.receivers["a"].locked
        sent = model.transmitted(state, "a")
        assert sent == frame.build_frame(index, idle=True)
        assert model.local_output(state) is None
    words = audio_frame(START + 2)
    state = step(state, words, words)
    assert state.forwarding == {"a": True, "b": True}
    assert state.merge.active
    assert model.transmitted(state, "a") == words
    assert model.transmitted(state, "b") == words
    assert model.read_register(state, model.REG_STATUS) == 0x7F
    assert model.read_register(state, model.REG_LOCK_CHANGES) == 0x00010001


def test_lock_loss_after_four_misses():
    state = locked_state()
    for miss in range(1, 5):
        state = step(state, None, audio_frame(START + 2 + miss))
        assert state.receivers["a"].locked == (miss < 4)
    assert state.forwarding == {"a": False, "b": True}
    sent = model.transmitted(state, "a")
    assert sent == frame.build_frame(START + 6, idle=True)
    assert model.read_register(state, model.REG_LOCK_CHANGES) == 0x00010002
    assert state.irq_status & model.IRQ_LOCK


def test_forward_corrects_errors():
    rng = random.Random(31)
    state = locked_state()
    words = audio_frame(START + 3, audio=[rng.getrandbits(32) for _ in range(frame.AUDIO_SLOTS)])
    received = corrupt(words, 3, 0, 4, rng)
    received = corrupt(received, 3, 2, 3, rng)
    state = step(state, received, words)
    assert model.transmitted(state, "a") == words
    assert model.read_register(state, model.REG_CORRECTED_A) == 7
    assert model.read_register(state, model.REG_CORRECTED_B) == 0


def test_failed_lane_is_poisoned():
    rng = random.Random(32)
    state = locked_state()
    words = audio_frame(START + 3, audio=[rng.getrandbits(32) for _ in range(frame.AUDIO_SLOTS)])
    received = corrupt(words, 4, 1, 6, rng)
    state = step(state, received, words)
    sent = model.transmitted(state, "a")
    decoded = frame.decode_frame(sent)
    assert decoded.status[4].lane_failed == (False, True, False, False)
    assert all(not status.failed for index, status in enumerate(decoded.status) if index != 4)
    group = slice(4 * 240, 4 * 240 + frame.DATA_WORDS)
    assert sent[group] == received[group]
    assert model.read_register(state, model.REG_UNCORRECTABLE_A) == 1


def test_adds_on_both_rings():
    writes = [table_write(0, add=True, channel=5), table_write(2047, add=True, channel=9), table_write(100, drop=True, channel=7)]
    state = locked_state(writes)
    local = [(5, 0x55555555), (9, 0x99999999)] + [(channel, channel) for channel in range(10, 264 - 10)]
    words = audio_frame(START + 3, audio=[0xAAAA0000 + slot for slot in range(frame.AUDIO_SLOTS)])
    state = step(state, words, words, local=local)
    assert payload_word(model.transmitted(state, "a"), frame.AUDIO_FIRST) == 0
    state = step(state, words, words)
    for ring in model.RINGS:
        sent = model.transmitted(state, ring)
        assert payload_word(sent, frame.AUDIO_FIRST) == 0x55555555
        assert payload_word(sent, frame.AUDIO_FIRST + 2047) == 0x99999999
        assert payload_word(sent, frame.AUDIO_FIRST + 100) == 0xAAAA0000 + 100
        assert payload_word(sent, frame.AUDIO_FIRST + 1) == 0xAAAA0001


def test_idle_frame_carries_own_adds():
    state = model.reset_state()
    state = step(state, None, None, writes=[table_write(3, add=True, channel=1)], local=[(1, 0x1234)])
    state = step(state, None, None)
    sent = model.transmitted(state, "b")
    expected = frame.build_payload(1, idle=True)
    expected[frame.AUDIO_FIRST + 3] = 0x1234
    assert sent == frame.encode_payload(expected)


def test_local_input_halves():
    writes = [table_write(0, add=True, channel=0)]
    state = locked_state(writes)
    samples = []
    for index in range(4):
        sample = 0x1000 + index
        words = audio_frame(START + 3 + index)
        state = step(state, words, words, local=[(0, sample)])
        samples.append(payload_word(model.transmitted(state, "a"), frame.AUDIO_FIRST))
    assert samples[1:] == [0x1000, 0x1001, 0x1002]
    assert model.read_register(state, model.REG_STREAM_EVENTS) >> 16 == (255 * 4 + 256 * 3) & 0xFFFF


def test_equalizer_delays():
    writes = [
        table_write(10, drop=True, delay=0, channel=1),
        table_write(12, drop=True, delay=6, channel=2),
        table_write(14, drop=True, delay=7, channel=3),
    ]
    state = locked_state(writes)
    outputs = []
    for index in range(9):
        counter = START + 3 + index
        audio = [0] * frame.AUDIO_SLOTS
        audio[10] = 0x10000 + counter
        audio[12] = 0x20000 + counter
        audio[14] = 0x30000 + counter
        words = audio_frame(counter, audio=audio)
        state = step(state, words, words)
        outputs.append(model.local_output(state))
    first = START + 3
    assert outputs[1][1] == 0x10000 + first
    assert outputs[8][1] == 0x10000 + first + 7
    assert outputs[6][2] == 0
    assert outputs[7][2] == 0x20000 + first
    assert outputs[7][3] == 0x30000 + first
    assert outputs[8][3] == 0x30000 + first + 1
    assert all(output[4] == 0 for output in outputs)


def test_merge_waits_four_frames_for_second_ring():
    state = model.reset_state()
    active = []
    for index in range(8):
        state = step(state, audio_frame(START + index), None)
        active.append(state.merge.active)
    assert active == [False, False, False, False, False, False, True, True]
    assert state.merge.rings == ("a",)


def test_path_difference_and_overflow():
    state = model.reset_state()
    for index in range(4):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": words, "b": words}, delay={"a": 0, "b": 500}))
    assert state.merge.rings == ("a", "b")
    assert state.merge.read_delay == 508

    state = model.reset_state()
    for index in range(4):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": words, "b": words}, delay={"a": 0, "b": 1100}))
    assert state.merge.rings == ("b",)
    assert model.read_register(state, model.REG_DESKEW_EVENTS) == 1


def test_timeline_steps_back_for_later_ring():
    state = model.reset_state()
    for index in range(7):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": words, "b": None}))
    assert state.merge.rings == ("a",)
    for index in range(7, 10):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": words, "b": words}, delay={"b": 300}))
    assert state.merge.rings == ("a", "b")
    assert state.merge.read_delay == 308
    assert model.read_register(state, model.REG_DESKEW_EVENTS) == 0x00010000


def test_mailbox_send():
    writes = [(model.REG_MBX_WINDOW, 3 << 8 | 200), (model.REG_IRQ_ENABLE, 0xF)]
    writes += [(model.REG_TX_MAILBOX + 4 * index, 0x100 + index) for index in range(3)]
    state = locked_state(writes)
    words = audio_frame(START + 3)
    state = step(state, words, words, writes=[(model.REG_MBX_CONTROL, 1)])
    assert model.read_register(state, model.REG_STATUS) >> 8 & 1
    assert model.read_register(state, model.REG_MBX_FRAME) & 0xFFFF == START + 4
    words = audio_frame(START + 4)
    state = step(state, words, words)
    for ring in model.RINGS:
        sent = model.transmitted(state, ring)
        window = [payload_word(sent, frame.CONTROL_FIRST + 200 + index) for index in range(4)]
        assert window == [0x80000100, 0x101, 0x102, 0]
    assert not model.read_register(state, model.REG_STATUS) >> 8 & 1
    assert state.irq_status & model.IRQ_SENT
    assert model.irq(state)
    words = audio_frame(START + 5)
    state = step(state, words, words)
    assert payload_word(model.transmitted(state, "a"), frame.CONTROL_FIRST + 200) == 0


def test_mailbox_dropped_when_a_ring_skips_its_frame():
    writes = [(model.REG_MBX_WINDOW, 3 << 8 | 200), (model.REG_IRQ_ENABLE, 0xF)]
    writes += [(model.REG_TX_MAILBOX + 4 * index, 0x100 + index) for index in range(3)]
    for far in (0x5000, 0xF0):
        # ring B comes up on a counter far from ring A's in the frame after the arm
        state = model.reset_state()
        for index in range(5):
            rx_b = audio_frame(far + index) if index >= 3 else None
            arm = [(model.REG_MBX_CONTROL, 1)] if index == 4 else []
            state = step(state, audio_frame(START + index), rx_b, writes=writes + arm if index == 0 else arm)
        armed = model.read_register(state, model.REG_MBX_FRAME) & 0xFFFF
        assert armed == START + 5 and model.read_register(state, model.REG_STATUS) >> 8 & 1
        state = step(state, audio_frame(START + 5), audio_frame(far + 5))
        assert state.tx_counter == {"a": armed, "b": far + 5}
        window = [payload_word(model.transmitted(state, "a"), frame.CONTROL_FIRST + 200 + index) for index in range(3)]
        assert window == [0x80000100, 0x101, 0x102]
        assert payload_word(model.transmitted(state, "b"), frame.CONTROL_FIRST + 200) != 0x80000100
        assert not model.read_register(state, model.REG_STATUS) >> 8 & 1
        assert not state.irq_status & model.IRQ_SENT
        assert model.read_register(state, model.REG_MBX_FRAME) & 0xFFFF == armed


def test_mailbox_receive_and_loss():
    state = locked_state([(model.REG_MBX_WINDOW, 2 << 8 | 10)])
    control = [0] * frame.CONTROL_WORDS
    control[10] = model.MESSAGE_MARK | 0x77
    control[11] = 0x88
    words = audio_frame(START + 3, control=control)
    state = step(state, words, words)
    assert model.read_register(state, model.REG_RX_MAILBOX) == model.MESSAGE_MARK | 0x77
    assert model.read_register(state, model.REG_RX_MAILBOX + 4) == 0x88
    assert model.read_register(state, model.REG_MBX_FRAME) >> 16 == START + 3
    words = audio_frame(START + 4, control=control)
    state = step(state, words, words, writes=[(model.REG_MBX_CONTROL, 2)])
    assert model.read_register(state, model.REG_MBX_EVENTS) == 0x00010001
    words = audio_frame(START + 5, control=control)
    state = step(state, words, words)
    assert model.read_register(state, model.REG_MBX_EVENTS) == 0x00010002


def test_next_state_leaves_state_alone():
    state = locked_state()
    before = repr(state)
    words = audio_frame(START + 3)
    model.next_state(state, model.StepInputs(rx={"a": words, "b": words}, writes=[table_write(1, add=True)]))
    assert repr(state) == before


def test_counter_clear_on_write():
    rng = random.Random(33)
    state = locked_state()
    words = audio_frame(START + 3)
    state = step(state, corrupt(words, 0, 0, 2, rng), words, writes=[(model.REG_CORRECTED_B, 0)])
    assert model.read_register(state, model.REG_CORRECTED_A) == 2
    state = step(state, words, words, writes=[(model.REG_CORRECTED_A, 0)])
    assert model.read_register(state, model.REG_CORRECTED_A) == 0
    assert model.read_register(state, model.REG_ID) == 0x43464D58
    assert model.read_register(state, model.REG_RESERVED) == 0


def test_poison_seen_downstream():
    rng = random.Random(34)
    upstream = locked_state()
    downstream = locked_state()
    words = audio_frame(START + 3, audio=[rng.getrandbits(32) for _ in range(frame.AUDIO_SLOTS)])
    upstream = step(upstream, corrupt(words, 6, 3, 5, rng), words)
    forwarded = model.transmitted(upstream, "a")
    downstream = step(downstream, forwarded, words)
    assert model.read_register(downstream, model.REG_UNCORRECTABLE_A) == 1
    decoded = frame.decode_frame(model.transmitted(downstream, "a"))
    assert decoded.status[6].lane_failed[3]
    assert rs_code.decode(frame.lane_bytes(model.transmitted(downstream, "a")[6 * 240:7 * 240], 3))[2]


def test_reference_ring_drops_out_and_returns():
    state = model.reset_state()
    delays = {"a": 300, "b": 0}
    for index in range(4):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": words, "b": words}, delay=delays))
    assert state.merge.read_delay == 308
    for index in range(4, 8):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": None, "b": words}, delay=delays))
    assert state.merge.rings == ("b",)
    assert state.merge.read_delay == 308
    for index in range(8, 11):
        words = audio_frame(START + index)
        state = model.next_state(state, model.StepInputs(rx={"a": words, "b": words}, delay=delays))
    assert state.merge.rings == ("a", "b")
    assert model.read_register(state, model.REG_DESKEW_EVENTS) == 0


def test_dead_link_left_out_of_merge():
    state = locked_state()
    for miss in range(1, 4):
        state = step(state, [0] * frame.FRAME_WORDS, audio_frame(START + 2 + miss))
        assert state.receivers["a"].locked
        assert state.merge.rings == ("b",)
