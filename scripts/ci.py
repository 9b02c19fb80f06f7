#!/usr/bin/env python3
"""Run the CI steps through make, each once, and count what passed.

The steps run in lanes side by side, each lane's steps one after another. A step whose prerequisite failed is not
started and counts as failed, since a check that cannot run is no pass.
"""

import concurrent.futures
import os
import subprocess
import sys
import threading
import time

# job counts of the make calls, pinned so that runs repeat
JOBS = {"THREADS": 4, "CHECK_JOBS": 5, "REVISION_JOBS": 2}
# the machine's cores, which the lanes share
CORES = 15

STEPS = [
    ("flow", "reference model and gate-level patch tests", "model-tests", []),
    ("flow", "spare cells of the committed placement table", "spare-table-check", []),
    ("quick", "sign-off lock, design, bench, mutants and coverage", "signoff-quick", []),
    ("revisions", "revision patches and their benches", "revision-benches", []),
    ("flow", "four-state run of the testbench", "xcheck", []),
    ("flow", "synthesis", "synth", []),
    ("flow", "floorplan", "floorplan", ["synth"]),
    ("flow", "scan stitching", "stitch", ["floorplan"]),
    ("flow", "global placement", "place", ["stitch"]),
    ("flow", "placed-design checks", "place-checks", ["place"]),
    ("flow", "equivalence of the placed netlist", "equiv", ["place"]),
    ("flow", "scan shift through every chain", "scan-sim", ["place"]),
    ("flow", "scan capture through every clock gate", "scan-capture", ["place"]),
    ("flow", "early sign-off", "early", ["place"]),
    ("flow", "floorplan and scan targets", "targets", ["place"]),
    ("flow", "proofs of the redundant mutants", "formal", []),
]


def make_command(*targets):
    make = os.environ.get("MAKE", "make")
    return [make, "--no-print-directory", *(f"{name}={value}" for name, value in JOBS.items()), *targets]


def lane_threads(revisions):
    return {"flow": JOBS["THREADS"], "quick": JOBS["CHECK_JOBS"], "revisions": JOBS["REVISION_JOBS"] * revisions}


class Run:
    def __init__(self, logs):
        self.logs = logs
        self.outcome = {}
        self.printing = threading.Lock()
        self.start = time.monotonic()

    def say(self, text):
        with self.printing:
            print(text, flush=True)

    def lane(self, steps):
        for title, target, needs in steps:
            failed = [need for need in needs if not self.outcome[need]]
            if failed:
                self.outcome[target] = False
                self.say(f"FAIL  {title}: not run, because {', '.join(failed)} failed")
                continue
            log = os.path.join(self.logs, f"{target}.log")
            start = time.monotonic()
            with open(log, "w") as handle:
                result = subprocess.run(make_command(target), stdout=handle, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL)
            seconds = time.monotonic() - start
            self.outcome[target] = result.returncode == 0
            ended = time.monotonic() - self.start
            text = f"{'PASS' if self.outcome[target] else 'FAIL'}  {title} ({seconds:.0f} s, ended at {ended:.0f} s, {log})"
            if not self.outcome[target]:
                with open(log) as handle:
                    lines = handle.read().splitlines()
                text += "\n" + "\n".join("      " + line for line in lines[-25:])
            self.say(text)


def main():
    logs = os.path.join("build", "ci")
    os.makedirs(logs, exist_ok=True)

    lanes = {}
    for lane, title, target, needs in STEPS:
        earlier = [step[1] for step in lanes.get(lane, [])]
        if any(need not in earlier for need in needs):
            sys.exit(f"ci: {target} needs {' '.join(needs)}, which must come before it in lane {lane}")
        lanes.setdefault(lane, []).append((title, target, needs))

    # thread budget
    listing = subprocess.run(make_command("-s", "revisions"), capture_output=True, text=True, stdin=subprocess.DEVNULL)
    revisions = listing.stdout.split()
    if listing.returncode != 0 or not revisions:
        sys.exit(f"ci: make revisions gave no revision list\n{listing.stdout}{listing.stderr}")
    widths = lane_threads(len(revisions))
    if sum(widths.values()) > CORES:
        sys.exit(f"ci: the lanes take {sum(widths.values())} threads ({widths}, revisions {' '.join(revisions)}), "
                 f"more than the {CORES} cores; lower a job count in scripts/ci.py")
    print(f"lanes side by side: {', '.join(f'{lane} {width}' for lane, width in widths.items())} threads; "
          f"revisions {' '.join(revisions)}", flush=True)

    run = Run(logs)
    with concurrent.futures.ThreadPoolExecutor(len(lanes)) as pool:
        for future in [pool.submit(run.lane, steps) for steps in lanes.values()]:
            future.result()

    outcome = run.outcome
    passed = sum(outcome.values())
    summary = f"{passed} passed, {len(outcome) - passed} failed"
    with open(os.path.join(logs, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(f"every lane ended at {time.monotonic() - run.start:.0f} s")
    print(summary)
    sys.exit(0 if passed == len(outcome) else 1)


if __name__ == "__main__":
    main()
