#!/usr/bin/env python3
"""Write a testbench scenario from the reference model as $readmemh files."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, ROOT)

from model import chiloe_model as model  # noqa: E402
from model import frame, rs_code  # noqa: E402

FIRST_COUNTER = 0x0400

# slot, add, drop, delay, channel
SLOTS = [
    (0, True, False, 0, 3),
    (1, True, False, 0, 200),
    (5, False, True, 0, 0),
    (216, False, True, 0, 1),
    (777, True, True, 0, 17),
    (1000, False, True, 0, 2),
    (1500, False, True, 6, 4),
    (2047, True, False, 0, 255),
]

# frame, ring, group, lane, symbol errors
ERRORS = [
    (0, "a", 4, 1, 2),
    (2, "a", 1, 0, 3),
    (2, "b", 5, 3, 4),
    (3, "a", 7, 2, 1),
    (3, "b", 0, 0, 2),
    (3, "b", 8, 1, 7),
]

REGISTERS = [
    model.REG_STATUS,
    model.REG_CORRECTED_A,
    model.REG_CORRECTED_B,
    model.REG_UNCORRECTABLE_A,
    model.REG_UNCORRECTABLE_B,
    model.REG_LOCK_CHANGES,
    model.REG_HEADER_MISMATCH,
    model.REG_DESKEW_EVENTS,
]


def table_image():
    entries = [0] * frame.AUDIO_SLOTS
    for slot, add, drop, delay, channel in SLOTS:
        entries[slot] = add << 15 | drop << 14 | delay << 8 | channel
    return [entries[2 * word] | entries[2 * word + 1] << 16 for word in range(frame.AUDIO_SLOTS // 2)]


def corrupt(words, group, lane, count, rng):
    received = list(words)
    for offset in rng.sample(range(frame.GROUP_WORDS), count):
        received[group * frame.GROUP_WORDS + offset] ^= rng.randrange(1, 256) << (8 * lane)
    return received


def check_errors(words, group, lane, count):
    # a miscorrected lane would not test what the scenario says, so pick another seed then
    block = words[group * frame.GROUP_WORDS:(group + 1) * frame.GROUP_WORDS]
    corrected, symbols, failed = rs_code.decode(frame.lane_bytes(block, lane))
    if failed != (count > rs_code.T) or (not failed and symbols != count):
        raise SystemExit("errors in group %d lane %d decode wrongly, choose another seed" % (group, lane))


def scenario(frames, seed):
    """Inputs and expected outputs of aligned rings from a line reset."""
    rng = random.Random(seed)
    table = table_image()
    writes = [(model.REG_SLOT_TABLE + 4 * word, value) for word, value in enumerate(table) if value]

    received = {ring: [] for ring in model.RINGS}
    local_inputs = []
    steps = []
    for index in range(frames):
        for ring in model.RINGS:
            audio = [rng.getrandbits(32) for _ in range(frame.AUDIO_SLOTS)]
            control = [rng.getrandbits(31) for _ in range(frame.CONTROL_WORDS)]
            words = frame.build_frame(FIRST_COUNTER + index, audio=audio, control=control)
            for error_frame, error_ring, group, lane, count in ERRORS:
                if error_frame == index and error_ring == ring:
                    words = corrupt(words, group, lane, count, rng)
                    check_errors(words, group, lane, count)
            received[ring].append(words)
        local = [0xC0000000 | index << 8 | channel for channel in range(model.CHANNELS)]
        local_inputs.append(local)
        steps.append(model.StepInputs(
            rx={ring: received[ring][index] for ring in model.RINGS},
            local=list(enumerate(local)),
        ))
    # the table is written before the first frame, so it is loaded ahead of the run
    state = model.reset_state()
    for address, data in writes:
        model.apply_write(state, address, data)
    states = model.run(steps, state)
    return table, received, local_inputs, states


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", default="model_short", help="case folder under the output directory")
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()

    table, received, local_inputs, states = scenario(args.frames, args.seed)
    folder = os.path.join(args.output, args.name)
    os.makedirs(folder, exist_ok=True)

    write_hex(os.path.join(folder, "slot_table.hex"), table)
    for ring in model.RINGS:
        write_hex(os.path.join(folder, "ring_%s_rx.hex" % ring), [word for words in received[ring] for word in words])
        write_hex(os.path.join(folder, "ring_%s_tx.hex" % ring), [word for state in states for word in model.transmitted(state, ring)])
    write_hex(os.path.join(folder, "loc_in.hex"), [word for words in local_inputs for word in words])
    outputs = [model.local_output(state) for state in states]
    write_hex(os.path.join(folder, "loc_out_valid.hex"), [int(output is not None) for output in outputs])
    write_hex(os.path.join(folder, "loc_out.hex"), [word for output in outputs for word in (output or [0] * model.CHANNELS)])
    registers = []
    for address in REGISTERS:
        registers += [address, model.read_register(states[-1], address)]
    write_hex(os.path.join(folder, "registers.hex"), registers)

    forwarded = [index for index, state in enumerate(states) if state.forwarding["a"]]
    with open(os.path.join(folder, "scenario.txt"), "w") as handle:
        handle.write("written by scripts/model_vectors.py --name %s --frames %d --seed %d\n" % (args.name, args.frames, args.seed))
        handle.write("frames %d\n" % args.frames)
        handle.write("first_counter %04x\n" % FIRST_COUNTER)
        handle.write("first_forwarded_frame %d\n" % (forwarded[0] if forwarded else -1))
        handle.write("parity_poison %016x\n" % rs_code.PARITY_POISON_WORD)
        for error_frame, ring, group, lane, count in ERRORS:
            if error_frame < args.frames:
                handle.write("errors frame %d ring %s group %d lane %d symbols %d\n" % (error_frame, ring, group, lane, count))
    print("wrote %s" % folder)


if __name__ == "__main__":
    main()
