import random

from model import frame, rs_code


def test_payload_positions():
    assert frame.word_index(0) == 0
    assert frame.word_index(231) == 231
    assert frame.word_index(232) == 240
    assert frame.word_index(2319) == 2391
    assert frame.payload_index(232) is None
    assert frame.payload_index(239) is None
    assert frame.payload_index(2399) is None
    for index in range(frame.PAYLOAD_WORDS):
        assert frame.payload_index(frame.word_index(index)) == index


def test_layout_constants():
    assert frame.CONTROL_FIRST == 2064
    assert frame.CONTROL_FIRST + frame.CONTROL_WORDS == frame.PAYLOAD_WORDS
    assert frame.GROUPS * frame.GROUP_WORDS == frame.FRAME_WORDS


def test_frame_assembly():
    rng = random.Random(21)
    audio = [rng.getrandbits(32) for _ in range(frame.AUDIO_SLOTS)]
    control = [rng.getrandbits(32) for _ in range(frame.CONTROL_WORDS)]
    words = frame.build_frame(0x1234, audio=audio, control=control)
    assert len(words) == frame.FRAME_WORDS
    assert words[0] == frame.SYNC_WORD
    assert words[1] == 0x1234
    assert words[2:16] == [0] * 14
    assert words[frame.word_index(frame.AUDIO_FIRST + 2047)] == audio[2047]
    assert words[frame.word_index(frame.CONTROL_FIRST)] == control[0]
    for group in range(frame.GROUPS):
        block = words[group * 240:(group + 1) * 240]
        for lane in range(frame.LANES):
            assert rs_code.syndromes(frame.lane_bytes(block, lane)) == [0] * 8


def test_idle_header():
    words = frame.build_frame(0xFFFF, idle=True)
    assert words[1] == 0x1FFFF


def test_lane_order():
    words = frame.build_frame(0, audio=[0x44332211])
    block = words[:240]
    index = frame.AUDIO_FIRST
    assert [frame.lane_bytes(block, lane)[index] for lane in range(4)] == [0x11, 0x22, 0x33, 0x44]


def test_decode_frame_status():
    rng = random.Random(22)
    words = frame.build_frame(7, audio=[rng.getrandbits(32) for _ in range(frame.AUDIO_SLOTS)])
    received = list(words)
    received[5] ^= 0x000000FF
    received[6] ^= 0x0000FF00
    received[250] ^= 0xFFFFFFFF
    for offset in range(5):
        received[480 + offset] ^= 0x00010000
    decoded = frame.decode_frame(received)
    assert decoded.status[0].count == 2
    assert not decoded.status[0].failed
    assert decoded.status[1].count == 4
    assert decoded.status[2].lane_failed == (False, False, True, False)
    assert decoded.words[:480] == words[:480]
    assert decoded.words[480:720] == received[480:720]


def test_sync_tolerance():
    assert frame.sync_found(frame.SYNC_WORD ^ 0x00000003)
    assert not frame.sync_found(frame.SYNC_WORD ^ 0x00000007)


def test_poisoned_group():
    data = list(range(frame.DATA_WORDS))
    group = frame.encode_group(data, poisoned_lanes=(1,))
    for lane in range(frame.LANES):
        failed = rs_code.decode(frame.lane_bytes(group, lane))[2]
        assert failed == (lane == 1)
