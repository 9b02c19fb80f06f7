#!/usr/bin/env python3
"""Run the top-level bench on two copies of the RTL and compare every output port at every clock edge.

The bench and its seeds are the same for both, so any difference in a trace is a difference in function.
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
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = [os.path.join(root, name) for name in design["files"] + design["bench"]["files"]]
        return files, design["bench"]["top"], design["bench"]["plusargs"]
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
    if status != 0 or "BENCH PASS" not in text:
        raise Failure(f"{folder}: the bench did not pass (exit {status}), see {folder}/run.log")
    if not os.path.isfile(trace) or os.path.getsize(trace) == 0:
        raise Failure(f"{folder}: no port trace was written")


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
    parser.add_argument("--reference", required=True, help="root of the reference copy, with its design.json")
    parser.add_argument("--candidate", required=True, help="root of the copy under test, with its design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run", default=os.environ.get("SEED_SIM_RUN"),
                        help="simulator command with {files}, {top} and {plusargs}; default $SEED_SIM_RUN")
    parser.add_argument("--only", default="", help="comma-separated +test= names to run, default all")
    args = parser.parse_args()
    try:
        if not args.run:
            raise Failure("no simulator command: give --run or set SEED_SIM_RUN")
        reference = read_design(os.path.join(args.reference, "design.json"), args.reference)
        candidate = read_design(os.path.join(args.candidate, "design.json"), args.candidate)
        if reference[1:] != candidate[1:]:
            raise Failure("the two copies have different bench tops or runs")
        runs = reference[2]
        if args.only:
            wanted = set(args.only.split(","))
            runs = [run for run in runs if re.search(r"\+test=(\w+)", run).group(1) in wanted]
            if not runs:
                raise Failure(f"no bench run matches {args.only}")
        jobs = []
        for run in runs:
            name = re.sub(r"[^\w]+", "_", run).strip("_")
            for side, (files, top, _) in (("reference", reference), ("candidate", candidate)):
                folder = os.path.abspath(os.path.join(args.out, name, side))
                jobs.append((name, side, files, top, run.split(), folder, os.path.join(folder, "ports.trace")))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(simulate, args.run, files, top, plusargs, folder, trace)
                       for name, side, files, top, plusargs, folder, trace in jobs]
            for future in futures:
                future.result()
        differing = 0
        for run in runs:
            name = re.sub(r"[^\w]+", "_", run).strip("_")
            folder = os.path.join(args.out, name)
            lines = sum(1 for _ in open(os.path.join(folder, "reference", "ports.trace")))
            difference = compare(os.path.join(folder, "reference", "ports.trace"),
                                 os.path.join(folder, "candidate", "ports.trace"))
            if difference:
                differing += 1
                print(f"DIFFER {run}: {difference}")
            else:
                print(f"EQUAL  {run}: {lines} clock edges")
    except (Failure, subprocess.TimeoutExpired, OSError) as error:
        print(f"OUTPUT COMPARISON FAILED: {error}")
        return 1
    if differing:
        print(f"OUTPUT COMPARISON FAILED: {differing} of {len(runs)} runs differ")
        return 1
    print(f"OUTPUTS EQUAL: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
