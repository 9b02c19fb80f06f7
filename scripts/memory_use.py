#!/usr/bin/env python3
"""The machine's memory in use (total less available) every few seconds, until stopped, and its peak."""
import argparse
import os
import signal
import sys
import time


def in_use_gib():
    fields = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":")
            fields[name] = int(value.split()[0])
    return (fields["MemTotal"] - fields["MemAvailable"]) / 2**20, fields["MemTotal"] / 2**20


def summary(path, limit=None):
    try:
        with open(path) as handle:
            rows = [line.split("\t") for line in handle.read().splitlines()[1:]]
        samples = [(float(seconds), float(used)) for seconds, used, _ in rows]
    except (OSError, ValueError) as error:
        sys.exit(f"memory_use: cannot read {path}: {error}")
    if not samples:
        sys.exit(f"memory_use: {path} holds no sample")
    seconds, peak = max(samples, key=lambda sample: sample[1])
    total = float(rows[0][2])
    print(f"memory: peak {peak:.1f} GiB in use of {total:.1f} GiB, {seconds / 60:.0f} min after the start, "
          f"over {samples[-1][0] / 60:.0f} min ({len(samples)} samples)")
    if limit is not None and peak > limit:
        print(f"memory: FAIL, the peak is over the limit of {limit:.1f} GiB")
        sys.exit(1)
    if limit is not None:
        print(f"memory: within the limit of {limit:.1f} GiB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="write samples here until stopped")
    parser.add_argument("--summary", help="print the peak of a sample file")
    parser.add_argument("--limit", type=float, help="with --summary, fail on a peak above this many GiB")
    parser.add_argument("--interval", type=float, default=5.0)
    args = parser.parse_args()
    if args.summary:
        summary(args.summary, args.limit)
        return
    if not args.out:
        sys.exit("memory_use: --out or --summary")
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(0))
    signal.signal(signal.SIGINT, lambda *_: sys.exit(0))
    parent = os.getppid()
    start = time.monotonic()
    with open(args.out, "w") as handle:
        handle.write("seconds\tin_use_gib\ttotal_gib\n")
        # an interrupted make leaves the sampler to init, and it stops with its parent
        while os.getppid() == parent:
            used, total = in_use_gib()
            handle.write(f"{time.monotonic() - start:.0f}\t{used:.2f}\t{total:.2f}\n")
            handle.flush()
            time.sleep(args.interval)


if __name__ == "__main__":
    main()
