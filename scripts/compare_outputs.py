#!/usr/bin/env python3
"""Run the top-level bench on two copies of the RTL and compare every output port at every clock edge.

Both copies run the candidate's bench with the same seeds, so any difference in a trace is a difference in function.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

TRACE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "equal_outputs", "port_trace.sv")


class Failure(Exception):
    pass


def read_design(path, root):
    """The RTL files, the bench files, the bench top and its runs, with the paths taken from root."""
    try:
        with open(path) as handle:
            design = json.load(handle)
        rtl = [os.path.join(root, name) for name in design["files"]]
        bench = [os.path.join(root, name) for name in design["bench"]["files"]]
        return rtl, bench, design["bench"]["top"], design["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read {path}: {error}") from None


def simulate(template, files, top, plusargs, folder, trace):
    os.makedirs(folder, exist_ok=True)
    files_list = os.path.join(folder, "files.f")
    with open(files_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files + [TRACE]) + "\n")
    words = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            words.extend(plusargs + [f"+port_trace={trace}"])
        else:
            words.append(word.replace("{files}", files_list).replace("{top}", top))
    with open(os.path.join(folder, "run.log"), "w") as log:
        log.write("# " + shlex.join(words) + "\n")
        log.flush()
        status = subprocess.run(words, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                cwd=folder, timeout=1800).returncode
    text = open(os.path.join(folder, "run.log")).read()
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        raise Failure(f"{folder}: no port trace was written (exit {status}), see {folder}/run.log")
    return status == 0 and "BENCH PASS" in text


def compare(reference, candidate):
    with open(reference) as first, open(candidate) as second:
        line = 0
        for left, right in zip(first, second):
            line += 1
            if left != right:
                return f"first difference at trace line {line}:\n  reference {left.rstrip()}\n  candidate {right.rstrip()}"
        rest_left, rest_right = first.read(), second.read()
    if rest_left or rest_right:
        return f"the traces differ in length after line {line}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="root of the reference copy, whose design.json gives its RTL")
    parser.add_argument("--candidate", required=True, help="root of the copy under test, whose design.json gives its RTL and the bench")
    parser.add_argument("--reference-design", help="the reference's design.json, paths relative to its root; default ROOT/design.json")
    parser.add_argument("--candidate-design", help="the candidate's design.json, paths relative to its root; default ROOT/design.json")
    parser.add_argument("--name", default="", help="printed with the verdict, such as the revision")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run", default=os.environ.get("SEED_SIM_RUN"),
                        help="simulator command with {files}, {top} and {plusargs}; default $SEED_SIM_RUN")
    parser.add_argument("--only", default="", help="comma-separated +test= names to run, default all")
    args = parser.parse_args()
    label = f" ({args.name})" if args.name else ""
    try:
        if not args.run:
            raise Failure("no simulator command: give --run or set SEED_SIM_RUN")
        reference = read_design(args.reference_design or os.path.join(args.reference, "design.json"), args.reference)
        candidate = read_design(args.candidate_design or os.path.join(args.candidate, "design.json"), args.candidate)
        # the reference runs the candidate's bench, so a changed bench is compared on the old RTL too
        bench_files, top, runs = candidate[1:]
        sides = (("reference", reference[0] + bench_files), ("candidate", candidate[0] + bench_files))
        if args.only:
            wanted = set(args.only.split(","))
            runs = [run for run in runs if re.search(r"\+test=(\w+)", run).group(1) in wanted]
            if not runs:
                raise Failure(f"no bench run matches {args.only}")
        jobs = []
        for run in runs:
            name = re.sub(r"[^\w]+", "_", run).strip("_")
            for side, files in sides:
                folder = os.path.abspath(os.path.join(args.out, name, side))
                jobs.append((name, side, files, top, run.split(), folder, os.path.join(folder, "ports.trace")))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(simulate, args.run, files, top, plusargs, folder, trace)
                       for name, side, files, top, plusargs, folder, trace in jobs]
            passed = {(name, side): future.result() for (name, side, *_), future in zip(jobs, futures)}
        differing = 0
        for run in runs:
            name = re.sub(r"[^\w]+", "_", run).strip("_")
            folder = os.path.join(args.out, name)
            lines = sum(1 for _ in open(os.path.join(folder, "reference", "ports.trace")))
            difference = compare(os.path.join(folder, "reference", "ports.trace"),
                                 os.path.join(folder, "candidate", "ports.trace"))
            # A run whose bench fails on the new RTL is a fault; one that fails on the reference shows a change that
            # the bench now checks, and its outputs are still compared.
            if not passed[(name, "candidate")]:
                raise Failure(f"{folder}/candidate: the bench did not pass, see {folder}/candidate/run.log")
            note = "" if passed[(name, "reference")] else " (the bench fails on the reference)"
            if difference:
                differing += 1
                print(f"DIFFER {run}{note}: {difference}")
            else:
                print(f"EQUAL  {run}{note}: {lines} clock edges")
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print(f"OUTPUT COMPARISON FAILED{label}: {error}")
        return 1
    if differing:
        print(f"OUTPUT COMPARISON FAILED{label}: {differing} of {len(runs)} runs differ")
        return 1
    print(f"OUTPUTS EQUAL{label}: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
