"""Frame-level reference model of Chiloe-FMX.

The block is written as an executable next-state function, following
"Fast simulation of property-based specifications", section 2:
state' = next_state(state, inputs), and every output is a function of the
state. One step is one frame on both rings. The frames of one step carry the
same frame counter, and each ring's path difference is given as a delay in
payload words. Cycle timing inside a frame is not modeled.
"""

import copy
from dataclasses import dataclass, field

from model import frame

RINGS = ("a", "b")
SLOTS = frame.AUDIO_SLOTS
CHANNELS = 256
EQ_FRAMES = 8
MAILBOX_WORDS = 16
MESSAGE_MARK = 1 << 31

LOCK_SYNCS = 3
LOSS_MISSES = 4
MERGE_WAIT_FRAMES = 4
READ_DISTANCE = 8
DESKEW_WORDS = 1024
MAX_DELAY = frame.PAYLOAD_WORDS // 2

# register map
ID_VALUE = 0x43464D58
REG_ID = 0x000
REG_STATUS = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_MBX_WINDOW = 0x010
REG_MBX_CONTROL = 0x014
REG_MBX_FRAME = 0x018
REG_TX_OFFSET = 0x01C
REG_RESERVED = 0x030
REG_CORRECTED_A = 0x040
REG_CORRECTED_B = 0x044
REG_UNCORRECTABLE_A = 0x048
REG_UNCORRECTABLE_B = 0x04C
REG_LOCK_CHANGES = 0x050
REG_HEADER_MISMATCH = 0x054
REG_DESKEW_EVENTS = 0x058
REG_STREAM_EVENTS = 0x05C
REG_MBX_EVENTS = 0x060
REG_RX_MAILBOX = 0x100
REG_TX_MAILBOX = 0x140
REG_SLOT_TABLE = 0x1000

IRQ_MESSAGE = 1 << 0
IRQ_LOCK = 1 << 1
IRQ_SENT = 1 << 2
IRQ_OVERFLOW = 1 << 3

COUNTER_FIELDS = {
    REG_CORRECTED_A: ("corrected_a",),
    REG_CORRECTED_B: ("corrected_b",),
    REG_UNCORRECTABLE_A: ("uncorrectable_a",),
    REG_UNCORRECTABLE_B: ("uncorrectable_b",),
    REG_LOCK_CHANGES: ("lock_changes_a", "lock_changes_b"),
    REG_HEADER_MISMATCH: ("header_mismatch_a", "header_mismatch_b"),
    REG_DESKEW_EVENTS: ("deskew_overflows", "timeline_moves"),
    REG_STREAM_EVENTS: ("eq_drops", "local_missing"),
    REG_MBX_EVENTS: ("messages_received", "messages_lost"),
}


def signed_difference(a, b):
    """a - b of two 16-bit frame counters, as a signed number."""
    difference = (a - b) & frame.COUNTER_MASK
    return difference - 0x10000 if difference & 0x8000 else difference


@dataclass
class SlotEntry:
    add: bool
    drop: bool
    delay: int
    channel: int


def slot_entry(value):
    delay = (value >> 8) & 7
    return SlotEntry(bool(value >> 15 & 1), bool(value >> 14 & 1), min(delay, 6), value & 0xFF)


@dataclass
class Receiver:
    locked: bool = False
    sync_hits: int = 0
    sync_misses: int = 0
    counter: int = None
    last_header: int = None
    idle: bool = False


@dataclass
class Mailbox:
    base: int = 0
    length: int = 0
    tx_words: list = field(default_factory=lambda: [0] * MAILBOX_WORDS)
    armed: bool = False
    armed_frame: int = 0
    sent: dict = field(default_factory=lambda: {ring: False for ring in RINGS})
    rx_words: list = field(default_factory=lambda: [0] * MAILBOX_WORDS)
    rx_full: bool = False
    rx_frame: int = 0


@dataclass
class Merge:
    active: bool = False
    wait: int = None
    counter: int = 0
    read_delay: int = 0
    last_choice: str = "a"
    rings: tuple = ()
    overflowed: tuple = ()


@dataclass
class State:
    receivers: dict = field(default_factory=lambda: {ring: Receiver() for ring in RINGS})
    forwarding: dict = field(default_factory=lambda: {ring: False for ring in RINGS})
    tx_counter: dict = field(default_factory=lambda: {ring: 0 for ring in RINGS})
    free_counter: int = 0
    table: list = field(default_factory=lambda: [0] * SLOTS)
    merge: Merge = field(default_factory=Merge)
    equalizer: list = field(default_factory=lambda: [[0] * CHANNELS for _ in range(EQ_FRAMES)])
    local_in: list = field(default_factory=lambda: [[0] * CHANNELS for _ in range(2)])
    mailbox: Mailbox = field(default_factory=Mailbox)
    irq_status: int = 0
    irq_enable: int = 0
    counters: dict = field(default_factory=lambda: {name: 0 for fields in COUNTER_FIELDS.values() for name in fields})
    tx_frames: dict = field(default_factory=lambda: {ring: None for ring in RINGS})
    local_out: list = None


@dataclass
class StepInputs:
    """One frame of inputs.

    rx maps a ring to its 2,400 received words, or None for no signal (read as
    zero words). delay maps a ring to its path delay in payload words
    (0 to 1,159). local lists (channel, word) pairs written in this frame.
    writes lists APB (address, data) writes, applied at the end of the frame.
    """

    rx: dict = field(default_factory=dict)
    delay: dict = field(default_factory=dict)
    local: list = field(default_factory=list)
    writes: list = field(default_factory=list)


def reset_state():
    """State after a line reset and its initialization sweep."""
    return State()


# merge rules

def merge_select_base(status_a, status_b, last_choice):
    """Ring A's group unless it failed, otherwise ring B's."""
    if status_a is None:
        return "b" if status_b is not None else None
    if status_b is None or not status_a.failed:
        return "a"
    return "b"


def merge_select_eco1(status_a, status_b, last_choice):
    """Fewer corrected symbols over the four lanes wins.

    A failed group ranks below any decoded group, and on a tie the last
    choice stands.
    """
    if status_a is None:
        return "b" if status_b is not None else None
    if status_b is None:
        return "a"
    rank_a = (status_a.failed, status_a.count if not status_a.failed else 0)
    rank_b = (status_b.failed, status_b.count if not status_b.failed else 0)
    if rank_a < rank_b:
        return "a"
    if rank_b < rank_a:
        return "b"
    return last_choice


# receive

def receive(receiver, words, counters, ring):
    """Framer, flywheel and decoder of one ring for one frame."""
    was_locked = receiver.locked
    if frame.sync_found(words[0]):
        receiver.sync_hits += 1
        receiver.sync_misses = 0
    else:
        receiver.sync_hits = 0
        receiver.sync_misses += 1
    if not receiver.locked and receiver.sync_hits >= LOCK_SYNCS:
        receiver.locked = True
    elif receiver.locked and receiver.sync_misses >= LOSS_MISSES:
        receiver.locked = False
    lock_changed = receiver.locked != was_locked
    if lock_changed:
        counters["lock_changes_" + ring] += 1

    decoded = frame.decode_frame(words)
    header = decoded.words[frame.HEADER_FIRST]
    # a frame without its sync word after correction is left out like an idle one (a dead link decodes as zeros)
    receiver.idle = bool(header >> frame.IDLE_BIT & 1) or decoded.words[0] != frame.SYNC_WORD

    # flywheel
    if receiver.counter is not None:
        receiver.counter = (receiver.counter + 1) & frame.COUNTER_MASK
    if decoded.status[0].failed:
        receiver.last_header = None
    else:
        value = header & frame.COUNTER_MASK
        if receiver.counter is not None and value != receiver.counter:
            counters["header_mismatch_" + ring] += 1
        if receiver.last_header is not None and value == (receiver.last_header + 1) & frame.COUNTER_MASK:
            receiver.counter = value
        receiver.last_header = value
    return decoded, lock_changed


# deskew and merge

def ahead_of_timeline(merge, receiver, delay):
    """Payload words by which a ring's write position leads the merge read position."""
    return frame.PAYLOAD_WORDS * signed_difference(receiver.counter, merge.counter) - delay + merge.read_delay


def merge_frame(state, decoded, delays, select):
    """Pick the rings of this frame and the merged payload with its group status."""
    merge = state.merge
    receivers = state.receivers
    counters = state.counters
    present = [ring for ring in RINGS if receivers[ring].locked and receivers[ring].counter is not None]
    taking_part = [ring for ring in present if not receivers[ring].idle]

    # start rule
    if not merge.active:
        merge.rings = ()
        if not taking_part:
            merge.wait = None
            return None, None
        if len(taking_part) < len(RINGS) and merge.wait != 0:
            merge.wait = MERGE_WAIT_FRAMES - 1 if merge.wait is None else merge.wait - 1
            return None, None
        reference = max(taking_part, key=lambda ring: delays[ring])
        merge.active = True
        merge.counter = receivers[reference].counter
        merge.read_delay = delays[reference] + READ_DISTANCE
    else:
        merge.counter = (merge.counter + 1) & frame.COUNTER_MASK

    # rings that fit the deskew buffer
    ahead = {ring: ahead_of_timeline(merge, receivers[ring], delays[ring]) for ring in taking_part}
    fitting = [ring for ring in taking_part if READ_DISTANCE <= ahead[ring] < DESKEW_WORDS]
    late = [ring for ring in taking_part if ahead[ring] < READ_DISTANCE]
    if late:
        latest = min(late, key=lambda ring: ahead[ring])
        step = READ_DISTANCE - ahead[latest]
        if all(ahead[ring] + step < DESKEW_WORDS for ring in fitting):
            merge.read_delay += step
            counters["timeline_moves"] += 1
            ahead = {ring: value + step for ring, value in ahead.items()}
    rings = [ring for ring in taking_part if READ_DISTANCE <= ahead[ring] < DESKEW_WORDS]

    # one overflow for each wait of a ring that does not fit, however many frames it lasts
    for ring in taking_part:
        if ring not in rings and ring not in merge.overflowed:
            counters["deskew_overflows"] += 1
            state.irq_status |= IRQ_OVERFLOW
    merge.overflowed = tuple(ring for ring in taking_part if ring not in rings)

    # A merge with no ring left in it stops, and a waiting ring does not take it over. It starts
    # again under the start rule, counted from the next frame.
    if not rings:
        state.equalizer = [[0] * CHANNELS for _ in range(EQ_FRAMES)]
        merge.active = False
        merge.wait = None
        merge.rings = ()
        merge.overflowed = ()
        return None, None
    merge.rings = tuple(rings)

    # status counters at the select inputs
    for ring in rings:
        for status in decoded[ring].status:
            counters["corrected_" + ring] += status.count
            counters["uncorrectable_" + ring] += sum(status.lane_failed)

    # group selection
    merged = [None] * frame.PAYLOAD_WORDS
    merged_status = [None] * frame.GROUPS
    payloads = {ring: decoded[ring].payload for ring in rings}
    for group in range(frame.GROUPS):
        status_a = decoded["a"].status[group] if "a" in rings else None
        status_b = decoded["b"].status[group] if "b" in rings else None
        choice = select(status_a, status_b, merge.last_choice)
        if choice is None:
            continue
        merge.last_choice = choice
        merged_status[group] = decoded[choice].status[group]
        first = group * frame.DATA_WORDS
        merged[first:first + frame.DATA_WORDS] = payloads[choice][first:first + frame.DATA_WORDS]
    return merged, merged_status


def equalize(state, merged):
    """Stream this merge frame's equalizer slot, then write the dropped slots."""
    merge = state.merge
    if not merge.active:
        state.local_out = None
        return
    current = merge.counter % EQ_FRAMES
    state.local_out = list(state.equalizer[current])
    state.equalizer[current] = [0] * CHANNELS
    if merged is None:
        return
    for slot in range(SLOTS):
        entry = slot_entry(state.table[slot])
        word = merged[frame.AUDIO_FIRST + slot]
        if entry.drop and word is not None:
            target = (merge.counter + 1 + entry.delay) % EQ_FRAMES
            state.equalizer[target][entry.channel] = word


def window_indexes(mailbox):
    last = min(mailbox.base + mailbox.length, frame.CONTROL_WORDS)
    return range(mailbox.base, last)


def receive_mailbox(state, merged, merged_status):
    mailbox = state.mailbox
    indexes = window_indexes(mailbox)
    if merged is None or not indexes:
        return
    first = merged[frame.CONTROL_FIRST + indexes[0]]
    if first is None or not first & MESSAGE_MARK:
        return
    groups = {frame.word_index(frame.CONTROL_FIRST + index) // frame.GROUP_WORDS for index in indexes}
    decoded = all(merged_status[group] is not None and not merged_status[group].failed for group in groups)
    if mailbox.rx_full or not decoded:
        state.counters["messages_lost"] += 1
        return
    mailbox.rx_words = [merged[frame.CONTROL_FIRST + index] for index in indexes]
    mailbox.rx_words += [0] * (MAILBOX_WORDS - len(mailbox.rx_words))
    mailbox.rx_full = True
    mailbox.rx_frame = state.merge.counter
    state.counters["messages_received"] += 1
    state.irq_status |= IRQ_MESSAGE


# transmit

def transmit(state, ring, payload, failed_lanes, counter):
    """Add local inputs and the armed message, then re-encode."""
    payload = list(payload)
    half = state.local_in[counter & 1]
    for slot in range(SLOTS):
        entry = slot_entry(state.table[slot])
        if entry.add:
            payload[frame.AUDIO_FIRST + slot] = half[entry.channel]

    mailbox = state.mailbox
    if mailbox.armed and not mailbox.sent[ring] and counter == mailbox.armed_frame:
        for position, index in enumerate(window_indexes(mailbox)):
            word = mailbox.tx_words[position]
            payload[frame.CONTROL_FIRST + index] = word | MESSAGE_MARK if position == 0 else word
        mailbox.sent[ring] = True
    return frame.encode_payload(payload, failed_lanes)


def mailbox_missed(state):
    """A ring that has not sent the armed message and runs on a counter from which it will not send it.

    The block allows one frame past the armed one, by which the sent pulse can trail the frame start,
    so a ring that skipped the frame is found one frame later.
    """
    mailbox = state.mailbox
    return any(not mailbox.sent[ring] and signed_difference(state.tx_counter[ring], mailbox.armed_frame) not in (-2, -1, 1)
               for ring in RINGS)


def idle_payload(counter):
    return frame.build_payload(counter, idle=True)


def write_local_inputs(state, local):
    parities = {state.tx_counter[ring] & 1 for ring in RINGS}
    pairs = local.items() if isinstance(local, dict) else local
    accepted = 0
    if len(parities) == 1:
        half = state.local_in[1 - parities.pop()]
        for channel, word in pairs:
            half[channel] = word
            accepted += 1
    state.counters["local_missing"] += max(0, CHANNELS - accepted)


# registers

def apply_write(state, address, data):
    address &= 0x1FFC
    mailbox = state.mailbox
    if address == REG_IRQ_STATUS:
        state.irq_status &= ~data
    elif address == REG_IRQ_ENABLE:
        state.irq_enable = data & 0xF
    elif address == REG_MBX_WINDOW:
        mailbox.base = data & 0xFF
        mailbox.length = min((data >> 8) & 0x1F, MAILBOX_WORDS)
    elif address == REG_MBX_CONTROL:
        if data & 1 and not mailbox.armed:
            mailbox.armed = True
            mailbox.sent = {ring: False for ring in RINGS}
            started = max((state.tx_counter[ring] for ring in RINGS), key=lambda value: signed_difference(value, state.tx_counter["a"]))
            mailbox.armed_frame = (started + 1) & frame.COUNTER_MASK
        if data & 2:
            mailbox.rx_full = False
    elif address in COUNTER_FIELDS:
        for name in COUNTER_FIELDS[address]:
            state.counters[name] = 0
    elif REG_TX_MAILBOX <= address < REG_TX_MAILBOX + 4 * MAILBOX_WORDS:
        if not mailbox.armed:
            mailbox.tx_words[(address - REG_TX_MAILBOX) // 4] = data & 0xFFFFFFFF
    elif address >= REG_SLOT_TABLE:
        word = (address - REG_SLOT_TABLE) // 4
        state.table[2 * word] = data & 0xFFFF
        state.table[2 * word + 1] = (data >> 16) & 0xFFFF


def read_register(state, address):
    """APB read of a register; None for TX_OFFSET, which is measured in cycles."""
    address &= 0x1FFC
    mailbox = state.mailbox
    counters = state.counters
    if address == REG_ID:
        return ID_VALUE
    if address == REG_STATUS:
        bits = [
            state.receivers["a"].locked,
            state.receivers["b"].locked,
            state.forwarding["a"],
            state.forwarding["b"],
            state.merge.active,
            "a" in state.merge.rings,
            "b" in state.merge.rings,
            mailbox.rx_full,
            mailbox.armed,
        ]
        return sum(int(bit) << position for position, bit in enumerate(bits))
    if address == REG_IRQ_STATUS:
        return state.irq_status
    if address == REG_IRQ_ENABLE:
        return state.irq_enable
    if address == REG_MBX_WINDOW:
        return mailbox.base | mailbox.length << 8
    if address == REG_MBX_FRAME:
        return mailbox.armed_frame | mailbox.rx_frame << 16
    if address == REG_TX_OFFSET:
        return None
    if address in COUNTER_FIELDS:
        names = COUNTER_FIELDS[address]
        if len(names) == 1:
            return counters[names[0]] & 0xFFFFFFFF
        return (counters[names[0]] & 0xFFFF) | (counters[names[1]] & 0xFFFF) << 16
    if REG_RX_MAILBOX <= address < REG_RX_MAILBOX + 4 * MAILBOX_WORDS:
        return mailbox.rx_words[(address - REG_RX_MAILBOX) // 4]
    if REG_TX_MAILBOX <= address < REG_TX_MAILBOX + 4 * MAILBOX_WORDS:
        return mailbox.tx_words[(address - REG_TX_MAILBOX) // 4]
    if address >= REG_SLOT_TABLE:
        word = (address - REG_SLOT_TABLE) // 4
        return state.table[2 * word] | state.table[2 * word + 1] << 16
    return 0


# outputs

def transmitted(state, ring):
    """The 2,400 words sent on a ring in the last frame."""
    return state.tx_frames[ring]


def local_output(state):
    """The 256 local output words of the last frame in channel order, None while the merge is idle."""
    return state.local_out


def irq(state):
    return bool(state.irq_status & state.irq_enable)


# next state

def next_state(state, inputs, select=merge_select_base):
    """One frame of the block. The state passed in is not changed."""
    state = copy.deepcopy(state)
    delays = {ring: inputs.delay.get(ring, 0) for ring in RINGS}
    for ring in RINGS:
        if not 0 <= delays[ring] < MAX_DELAY:
            raise ValueError("delay of ring %s out of range" % ring)

    decoded = {}
    for ring in RINGS:
        words = inputs.rx.get(ring)
        if words is None:
            words = [0] * frame.FRAME_WORDS
        decoded[ring], lock_changed = receive(state.receivers[ring], words, state.counters, ring)
        if lock_changed:
            state.irq_status |= IRQ_LOCK

    merged, merged_status = merge_frame(state, decoded, delays, select)
    equalize(state, merged)
    receive_mailbox(state, merged, merged_status)

    # frame counters
    for ring in RINGS:
        receiver = state.receivers[ring]
        state.forwarding[ring] = receiver.locked
    for ring in RINGS:
        receiver = state.receivers[ring]
        peer = RINGS[1 - RINGS.index(ring)]
        if state.forwarding[ring]:
            counter = receiver.counter if receiver.counter is not None else decoded[ring].words[frame.HEADER_FIRST]
        elif state.forwarding[peer]:
            peer_receiver = state.receivers[peer]
            counter = peer_receiver.counter if peer_receiver.counter is not None else decoded[peer].words[frame.HEADER_FIRST]
        else:
            counter = state.free_counter
        state.tx_counter[ring] = counter & frame.COUNTER_MASK

    # transmitters
    was_armed = state.mailbox.armed
    for ring in RINGS:
        counter = state.tx_counter[ring]
        if state.forwarding[ring]:
            payload = decoded[ring].payload
            failed = {group: tuple(lane for lane, bad in enumerate(status.lane_failed) if bad) for group, status in enumerate(decoded[ring].status)}
        else:
            payload = idle_payload(counter)
            failed = None
        state.tx_frames[ring] = transmit(state, ring, payload, failed, counter)
    if was_armed and all(state.mailbox.sent.values()):
        state.mailbox.armed = False
        state.irq_status |= IRQ_SENT
    elif was_armed and mailbox_missed(state):
        state.mailbox.armed = False
    state.free_counter = (state.tx_counter["a"] + 1) & frame.COUNTER_MASK

    write_local_inputs(state, inputs.local)
    for address, data in inputs.writes:
        apply_write(state, address, data)
    return state


def run(inputs, state=None, select=merge_select_base):
    """States after each step of a list of StepInputs."""
    state = state or reset_state()
    states = []
    for step in inputs:
        state = next_state(state, step, select)
        states.append(state)
    return states
