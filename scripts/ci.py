#!/usr/bin/env python3
"""Run the CI steps through make, each once, and count what passed.

A step whose prerequisite failed is not started and counts as failed, since a
check that cannot run is no pass.
"""

import os
import subprocess
import sys
import time

STEPS = [
    ("reference model and gate-level patch tests", "model-tests", []),
    ("spare cells of the committed placement table", "spare-table-check", []),
    ("sign-off lock, design, bench, mutants and coverage", "signoff-quick", []),
    ("revision patches and their benches", "revision-benches", []),
    ("four-state run of the testbench", "xcheck", []),
    ("synthesis", "synth", []),
    ("floorplan", "floorplan", ["synth"]),
    ("scan stitching", "stitch", ["floorplan"]),
    ("global placement", "place", ["stitch"]),
    ("placed-design checks", "place-checks", ["place"]),
    ("equivalence of the placed netlist", "equiv", ["place"]),
    ("scan shift through every chain", "scan-sim", ["place"]),
    ("early sign-off", "early", ["place"]),
    ("floorplan and scan targets", "targets", ["place"]),
]


def main():
    logs = os.path.join("build", "ci")
    os.makedirs(logs, exist_ok=True)
    make = os.environ.get("MAKE", "make")
    outcome = {}
    for title, target, needs in STEPS:
        failed = [need for need in needs if not outcome.get(need)]
        if failed:
            outcome[target] = False
            print(f"FAIL  {title}: not run, because {', '.join(failed)} failed", flush=True)
            continue
        log = os.path.join(logs, f"{target}.log")
        start = time.monotonic()
        with open(log, "w") as handle:
            result = subprocess.run([make, "--no-print-directory", target], stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL)
        seconds = time.monotonic() - start
        outcome[target] = result.returncode == 0
        print(f"{'PASS' if outcome[target] else 'FAIL'}  {title} ({seconds:.0f} s, {log})", flush=True)
        if not outcome[target]:
            with open(log) as handle:
                lines = handle.read().splitlines()
            print("\n".join("      " + line for line in lines[-25:]), flush=True)

    passed = sum(outcome.values())
    summary = f"{passed} passed, {len(outcome) - passed} failed"
    with open(os.path.join(logs, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(summary)
    sys.exit(0 if passed == len(outcome) else 1)


if __name__ == "__main__":
    main()
