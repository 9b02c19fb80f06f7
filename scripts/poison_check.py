#!/usr/bin/env python3
"""Measure how the parity poison holds up against further errors on the next link.

Because the code is linear, decoding a poisoned codeword depends only on the
poison and the added errors, so every trial decodes them on the zero codeword.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import rs_code  # noqa: E402


def poisoned_zero():
    return rs_code.poison([0] * rs_code.N)


def single_errors():
    """Every single extra symbol error, exhaustively."""
    base = poisoned_zero()
    total = 0
    failed = 0
    for offset in range(rs_code.N):
        for value in range(1, 256):
            word = list(base)
            word[offset] ^= value
            failed += rs_code.decode(word)[2]
            total += 1
    return failed, total


def double_errors(trials, seed):
    """Two extra symbol errors at random distinct offsets and values."""
    rng = random.Random(seed)
    base = poisoned_zero()
    failed = 0
    for _ in range(trials):
        word = list(base)
        for offset in rng.sample(range(rs_code.N), 2):
            word[offset] ^= rng.randrange(1, 256)
        failed += rs_code.decode(word)[2]
    return failed, trials


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trials", type=int, default=100000, help="random trials with two extra errors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    print("poison %016x" % rs_code.PARITY_POISON_WORD)
    print("syndromes %s" % " ".join("%02x" % s for s in rs_code.syndromes(poisoned_zero())))
    print("alone failed %s" % rs_code.decode(poisoned_zero())[2])

    failed, total = single_errors()
    print("one extra error failed %d of %d (%.4f)" % (failed, total, failed / total))

    failed, total = double_errors(args.trials, args.seed)
    print("two extra errors failed %d of %d (%.4f)" % (failed, total, failed / total))


if __name__ == "__main__":
    main()
