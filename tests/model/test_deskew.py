from model import chiloe_model as model
from model import frame

START = 0x0400
MERGE_BITS = 0x70


class Rings:
    """Both rings stepped together, each with its own path delay in payload words."""

    def __init__(self):
        self.state = model.reset_state()
        self.counter = START

    def step(self, a=True, b=True, delay=None):
        words = frame.build_frame(self.counter)
        rx = {"a": words if a else None, "b": words if b else None}
        self.state = model.next_state(self.state, model.StepInputs(rx=rx, delay=delay or {}))
        self.counter += 1
        return self.state

    def overflows(self):
        return model.read_register(self.state, model.REG_DESKEW_EVENTS) & 0xFFFF

    def moves(self):
        return model.read_register(self.state, model.REG_DESKEW_EVENTS) >> 16

    def merge_bits(self):
        return model.read_register(self.state, model.REG_STATUS) & MERGE_BITS


def test_one_overflow_for_the_whole_wait():
    rings = Rings()
    apart = {"a": 0, "b": 1100}
    for _ in range(12):
        rings.step(delay=apart)
        if rings.state.merge.active:
            assert rings.state.merge.rings == ("b",)
            assert rings.overflows() == 1
    assert rings.state.irq_status & model.IRQ_OVERFLOW

    # ring A fits again and joins, then its lead grows beyond the limit while in the merge
    for _ in range(2):
        rings.step(delay={"a": 600, "b": 1100})
    assert rings.state.merge.rings == ("a", "b")
    for _ in range(6):
        rings.step(delay=apart)
        assert rings.state.merge.rings == ("b",)
        assert rings.overflows() == 2

    # a wait that begins after a loss of lock is a wait of its own
    while rings.state.receivers["a"].locked:
        rings.step(a=False, delay=apart)
    for _ in range(6):
        rings.step(delay=apart)
    assert rings.state.receivers["a"].locked
    assert rings.state.merge.rings == ("b",)
    assert rings.overflows() == 3


def test_return_from_idle_frames_is_a_new_wait():
    rings = Rings()
    apart = {"a": 0, "b": 1100}
    for _ in range(6):
        rings.step(delay=apart)
    assert rings.overflows() == 1
    for _ in range(3):
        idle = frame.build_frame(rings.counter, idle=True)
        words = frame.build_frame(rings.counter)
        rings.state = model.next_state(rings.state, model.StepInputs(rx={"a": idle, "b": words}, delay=apart))
        rings.counter += 1
        assert rings.state.receivers["a"].locked
        assert rings.overflows() == 1
    for _ in range(4):
        rings.step(delay=apart)
    assert rings.state.merge.rings == ("b",)
    assert rings.overflows() == 2


def test_empty_merge_stops_and_restarts_under_the_start_rule():
    rings = Rings()
    apart = {"a": 0, "b": 1100}
    for _ in range(6):
        rings.step(delay=apart)
    assert rings.state.merge.rings == ("b",)
    assert rings.overflows() == 1

    # B's fiber is cut: its zero frames lack the sync word, so B leaves at once and the merge stops
    rings.step(b=False, delay=apart)
    assert rings.state.receivers["b"].locked
    assert not rings.state.merge.active
    assert rings.merge_bits() == 0
    assert model.local_output(rings.state) is None

    # A, waiting with its overflow counted, takes over only through the start rule
    stopped = 0
    while not rings.state.merge.active:
        rings.step(b=False, delay=apart)
        stopped += 1
        assert rings.merge_bits() == 0 or rings.state.merge.active
        assert stopped < 10
    assert stopped == model.MERGE_WAIT_FRAMES + 1
    assert rings.state.merge.rings == ("a",)
    assert rings.state.merge.read_delay == model.READ_DISTANCE
    assert rings.merge_bits() == 0x30
    assert rings.overflows() == 1


def test_idle_rings_leave_no_merge_running():
    rings = Rings()
    for _ in range(4):
        rings.step()
    assert rings.state.merge.rings == ("a", "b")
    for _ in range(3):
        idle = frame.build_frame(rings.counter, idle=True)
        rings.state = model.next_state(rings.state, model.StepInputs(rx={"a": idle, "b": idle}))
        rings.counter += 1
        assert rings.state.receivers["a"].locked and rings.state.receivers["b"].locked
        assert not rings.state.merge.active
        assert rings.merge_bits() == 0
    rings.step()
    assert rings.state.merge.rings == ("a", "b")


def test_lagging_ring_waits_until_it_fits():
    rings = Rings()
    for _ in range(7):
        rings.step(b=False)
    assert rings.state.merge.rings == ("a",)

    # B returns 1,100 words behind the timeline: one overflow, and the timeline stays on A
    for _ in range(5):
        rings.step(delay={"a": 0, "b": 1100})
        assert rings.state.merge.rings == ("a",)
        assert rings.state.merge.read_delay == model.READ_DISTANCE
    assert rings.overflows() == 1
    assert rings.moves() == 0

    # the first frame at which it fits, the timeline steps back for it
    rings.step(delay={"a": 0, "b": 900})
    assert rings.state.merge.rings == ("a", "b")
    assert rings.state.merge.read_delay == 900 + model.READ_DISTANCE
    assert rings.overflows() == 1
    assert rings.moves() == 1
