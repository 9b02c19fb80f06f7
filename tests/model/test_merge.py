import random

from model import chiloe_model as model
from model import frame
from model.frame import GroupStatus

START = 0x0200
GOOD = GroupStatus(0, (False,) * 4)
FAILED = GroupStatus(0, (False, True, False, False))


def status(count):
    return GroupStatus(count, (False,) * 4)


def test_base_rule():
    select = model.merge_select_base
    assert select(GOOD, GOOD, "b") == "a"
    assert select(status(9), status(0), "b") == "a"
    assert select(FAILED, GOOD, "a") == "b"
    assert select(FAILED, FAILED, "a") == "b"
    assert select(None, FAILED, "a") == "b"
    assert select(FAILED, None, "b") == "a"
    assert select(None, None, "a") is None


def test_eco1_rule():
    select = model.merge_select_eco1
    assert select(status(3), status(1), "a") == "b"
    assert select(status(1), status(3), "b") == "a"
    assert select(status(2), status(2), "b") == "b"
    assert select(status(2), status(2), "a") == "a"
    assert select(status(16), FAILED, "b") == "a"
    assert select(FAILED, status(16), "a") == "b"
    assert select(FAILED, FAILED, "b") == "b"
    assert select(None, status(4), "a") == "b"


def drop_slots(writes, channels):
    for slot, channel in channels.items():
        writes.append((model.REG_SLOT_TABLE + 4 * (slot // 2), (1 << 14 | channel) << (16 * (slot % 2))))
    return writes


def run_pair(frames_a, frames_b, writes, select=model.merge_select_base):
    state = model.reset_state()
    for index, (words_a, words_b) in enumerate(zip(frames_a, frames_b)):
        inputs = model.StepInputs(rx={"a": words_a, "b": words_b}, writes=writes if index == 0 else [])
        state = model.next_state(state, inputs, select)
    return state


def corrupt(words, group, lane, count, seed):
    rng = random.Random(seed)
    received = list(words)
    for offset in rng.sample(range(frame.GROUP_WORDS), count):
        received[group * frame.GROUP_WORDS + offset] ^= rng.randrange(1, 256) << (8 * lane)
    return received


def ring_frames(marker, idle=False, count=5):
    # slot 0 is in group 0, slot 500 in group 2
    frames = []
    for index in range(count):
        audio = [0] * frame.AUDIO_SLOTS
        audio[0] = marker
        audio[500] = marker + 1
        frames.append(frame.build_frame(START + index, idle=idle, audio=audio))
    return frames


def test_failed_group_taken_from_other_ring():
    writes = drop_slots([], {0: 1, 500: 2})
    frames_a = ring_frames(0xA0)
    frames_b = ring_frames(0xB0)
    frames_a[3] = corrupt(frames_a[3], 2, 0, 6, 1)
    state = run_pair(frames_a, frames_b, writes)
    output = model.local_output(state)
    assert output[1] == 0xA0
    assert output[2] == 0xB1


def test_eco1_takes_fewer_corrections():
    writes = drop_slots([], {0: 1, 500: 2})
    frames_a = ring_frames(0xA0)
    frames_b = ring_frames(0xB0)
    frames_a[3] = corrupt(frames_a[3], 0, 1, 2, 2)
    frames_b[3] = corrupt(frames_b[3], 0, 1, 1, 3)
    frames_b[3] = corrupt(frames_b[3], 2, 2, 3, 4)
    base = model.local_output(run_pair(frames_a, frames_b, writes))
    eco1 = model.local_output(run_pair(frames_a, frames_b, writes, model.merge_select_eco1))
    assert (base[1], base[2]) == (0xA0, 0xA1)
    assert (eco1[1], eco1[2]) == (0xB0, 0xA1)


def test_idle_ring_is_not_taken():
    # ring B takes no part, so the merge starts on A four frames after A's first used frame
    writes = drop_slots([], {0: 1, 500: 2})
    frames_a = ring_frames(0xA0, count=9)
    frames_b = ring_frames(0, idle=True, count=9)
    frames_a[7] = corrupt(frames_a[7], 2, 0, 6, 5)
    state = run_pair(frames_a, frames_b, writes)
    assert state.merge.rings == ("a",)
    output = model.local_output(state)
    assert output[1] == 0xA0
    assert output[2] == frames_a[7][frame.word_index(frame.AUDIO_FIRST + 500)]
    assert model.read_register(state, model.REG_STATUS) >> 5 & 3 == 1


def test_idle_ring_is_still_forwarded():
    frames_a = ring_frames(0xA0)
    frames_b = ring_frames(0, idle=True)
    state = run_pair(frames_a, frames_b, [])
    assert model.transmitted(state, "b") == frames_b[-1]
