"""Frame layout of the rings: ten groups of 240 words in four byte lanes."""

from dataclasses import dataclass

from model import rs_code

FRAME_WORDS = 2400
GROUP_WORDS = rs_code.N
DATA_WORDS = rs_code.K
GROUPS = FRAME_WORDS // GROUP_WORDS
LANES = 4
PAYLOAD_WORDS = GROUPS * DATA_WORDS

SYNC_WORD = 0x1ACFFC1D
SYNC_TOLERANCE = 2
HEADER_FIRST = 1
HEADER_WORDS = 15
AUDIO_FIRST = 16
AUDIO_SLOTS = 2048
CONTROL_FIRST = AUDIO_FIRST + AUDIO_SLOTS
CONTROL_WORDS = 256
COUNTER_MASK = 0xFFFF
IDLE_BIT = 16


def word_index(payload_index):
    """Frame word that carries payload index p = 232 g + o."""
    group, offset = divmod(payload_index, DATA_WORDS)
    return group * GROUP_WORDS + offset


def payload_index(word):
    """Payload index of a frame word, None for a parity word."""
    group, offset = divmod(word, GROUP_WORDS)
    if offset >= DATA_WORDS:
        return None
    return group * DATA_WORDS + offset


def lane_bytes(words, lane):
    shift = 8 * lane
    return [(word >> shift) & 0xFF for word in words]


def merge_lanes(lanes):
    return [lanes[0][i] | lanes[1][i] << 8 | lanes[2][i] << 16 | lanes[3][i] << 24 for i in range(len(lanes[0]))]


def encode_group(data, poisoned_lanes=()):
    """Group of 240 words from 232 data words, poison on the given lanes."""
    lanes = []
    for lane in range(LANES):
        codeword = rs_code.encode(lane_bytes(data, lane))
        if lane in poisoned_lanes:
            codeword = rs_code.poison(codeword)
        lanes.append(codeword)
    return merge_lanes(lanes)


def encode_payload(payload, poisoned=None):
    """Frame of 2,400 words from 2,320 payload words.

    poisoned maps a group index to the lanes that get PARITY_POISON.
    """
    if len(payload) != PAYLOAD_WORDS:
        raise ValueError("expected %d payload words" % PAYLOAD_WORDS)
    poisoned = poisoned or {}
    words = []
    for group in range(GROUPS):
        data = payload[group * DATA_WORDS:(group + 1) * DATA_WORDS]
        words.extend(encode_group(data, poisoned.get(group, ())))
    return words


def payload_of(words):
    return [words[word_index(p)] for p in range(PAYLOAD_WORDS)]


@dataclass
class GroupStatus:
    count: int
    lane_failed: tuple

    @property
    def failed(self):
        return any(self.lane_failed)


@dataclass
class DecodedFrame:
    words: list
    status: list

    @property
    def payload(self):
        return payload_of(self.words)


def decode_frame(words):
    """Correct every lane of every group. Failed lanes stay uncorrected."""
    corrected = []
    status = []
    for group in range(GROUPS):
        block = words[group * GROUP_WORDS:(group + 1) * GROUP_WORDS]
        lanes = []
        failures = []
        count = 0
        for lane in range(LANES):
            fixed, symbols, failed = rs_code.decode(lane_bytes(block, lane))
            lanes.append(fixed)
            failures.append(failed)
            count += symbols
        corrected.extend(merge_lanes(lanes))
        status.append(GroupStatus(count, tuple(failures)))
    return DecodedFrame(corrected, status)


def sync_found(word):
    return bin((word ^ SYNC_WORD) & 0xFFFFFFFF).count("1") <= SYNC_TOLERANCE


def header_word(counter, idle=False):
    return (counter & COUNTER_MASK) | (int(idle) << IDLE_BIT)


def build_payload(counter, idle=False, header=None, audio=None, control=None):
    """Payload with sync, header word 1, optional header words 2 to 15, audio and control."""
    payload = [0] * PAYLOAD_WORDS
    payload[0] = SYNC_WORD
    payload[HEADER_FIRST] = header_word(counter, idle)
    for index, value in enumerate(header or ()):
        payload[HEADER_FIRST + 1 + index] = value
    for slot, value in enumerate(audio or ()):
        payload[AUDIO_FIRST + slot] = value
    for index, value in enumerate(control or ()):
        payload[CONTROL_FIRST + index] = value
    return payload


def build_frame(counter, idle=False, header=None, audio=None, control=None):
    return encode_payload(build_payload(counter, idle, header, audio, control))
