#!/usr/bin/env python3
"""Run every bench run of one or more designs over a range of seeds and tabulate the outcome."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict

PASS_LINE = "BENCH PASS"
FAIL_MARK = "BENCH FAIL"
HEADINGS = ["bench", "run", "seeds", "passed", "failed", "failing seeds", "seconds", "longest"]


class Failure(Exception):
    pass


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        try:
            low = int(first)
            high = int(last) if last else low
        except ValueError:
            raise Failure(f"seed range {text!r} is not a list of numbers and ranges") from None
        if low < 1 or high < low:
            raise Failure(f"seed range {part!r} is empty or below 1")
        seeds.extend(range(low, high + 1))
    return sorted(set(seeds))


# benches and their runs

def read_bench(name, design_path):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        bench = design["bench"]
        files = design["files"] + bench["files"]
        top = bench["top"]
        plusargs = bench["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{name}: cannot read the bench of {design_path}: {error}") from None
    if not plusargs:
        raise Failure(f"{name}: {design_path} lists no bench runs")
    if design.get("inc") or bench.get("inc"):
        raise Failure(f"{name}: include folders are not passed to the simulator")

    runs = []
    taken = defaultdict(int)
    for entry in plusargs:
        words = entry.split()
        tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
        if len(tests) != 1 or not re.fullmatch(r"\w+", tests[0]):
            raise Failure(f"{name}: bench run {entry!r} names no single +test=")
        taken[tests[0]] += 1
        run_name = tests[0] if taken[tests[0]] == 1 else f"{tests[0]}_{taken[tests[0]]}"
        runs.append((run_name, [word for word in words if not word.startswith("+seed=")]))

    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise Failure(f"{name}: missing sources {' '.join(missing)}")
    return {"name": name, "files": files, "top": top, "runs": runs}


def command_line(template, files_list, top, plusargs):
    command = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            command.extend(plusargs)
        else:
            command.append(word.replace("{files}", files_list).replace("{top}", top))
    if "{plusargs}" not in shlex.split(template):
        command.extend(plusargs)
    return command


# one simulation

def simulate(job, timeout):
    started = time.monotonic()
    with open(job["log"], "w") as log:
        log.write("# " + shlex.join(job["command"]) + "\n")
        log.flush()
        try:
            result = subprocess.run(job["command"], stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
        except OSError as error:
            log.write(f"\ncould not start the simulator: {error}\n")
            status = -1
    seconds = time.monotonic() - started

    try:
        with open(job["log"], errors="replace") as log:
            lines = [line.rstrip("\r\n") for line in log]
    except OSError:
        lines = []
    passed_line = PASS_LINE in lines
    fail_line = any(FAIL_MARK in line for line in lines)
    if status is None:
        reason = f"timeout after {timeout:.0f} s"
    elif status != 0:
        reason = f"exit {status}"
    elif fail_line:
        reason = "bench fail"
    elif not passed_line:
        reason = "no verdict"
    else:
        reason = ""
    return {**job, "passed": not reason, "reason": reason, "seconds": seconds}


# inputs of a passing regression, to skip an unchanged rerun

def inputs_digest(benches, template, seeds):
    sha = hashlib.sha256()
    sha.update(template.encode() + b"\0" + " ".join(map(str, seeds)).encode() + b"\0")
    paths = set()
    for bench in benches:
        sha.update(json.dumps([bench["name"], bench["top"], bench["runs"]]).encode() + b"\0")
        paths.update(bench["files"])
    paths.update(word for word in shlex.split(template) if os.path.isfile(word))
    for path in sorted(paths):
        sha.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


# summary table

def table_rows(benches, results):
    grouped = defaultdict(list)
    for result in results:
        grouped[(result["bench"], result["run"])].append(result)
    rows = []
    for bench in benches:
        for run_name, _ in bench["runs"]:
            runs = sorted(grouped[(bench["name"], run_name)], key=lambda result: result["seed"])
            failing = [result for result in runs if not result["passed"]]
            marks = []
            for result in failing:
                mark = str(result["seed"])
                if result["reason"] != "bench fail":
                    mark += f" ({result['reason']})"
                marks.append(mark)
            rows.append([bench["name"], run_name, str(len(runs)), str(len(runs) - len(failing)), str(len(failing)),
                         " ".join(marks) or "-", f"{sum(result['seconds'] for result in runs):.0f}",
                         f"{max((result['seconds'] for result in runs), default=0):.0f}"])
    return rows


def rst_table(rows):
    widths = [max(len(str(row[column])) for row in [HEADINGS] + rows) for column in range(len(HEADINGS))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(HEADINGS, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_summary(out, benches, results, seeds, jobs, elapsed):
    rows = table_rows(benches, results)
    failed = sum(1 for result in results if not result["passed"])
    with open(os.path.join(out, "summary.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADINGS)
        writer.writerows(rows)

    seed_text = f"{seeds[0]} to {seeds[-1]}" if seeds == list(range(seeds[0], seeds[-1] + 1)) else " ".join(map(str, seeds))
    lines = ["Seed regression", "===============", "",
             f"Every bench run was simulated with seeds {seed_text}, {jobs} simulations at a time, in {elapsed:.0f} s.",
             f"{len(results) - failed} of {len(results)} simulations passed.",
             "The seconds column adds up the wall time of a run's simulations, and the longest column gives its slowest one.",
             "A failing seed is marked with its reason where the bench gave no failing verdict of its own.", ""]
    lines += rst_table(rows)
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "summary.rst"), "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", action="append", required=True, metavar="NAME=DESIGN_JSON",
                        help="a design whose bench runs are simulated; the paths in it are relative to the current folder")
    parser.add_argument("--seeds", default="1-30", help="seeds and ranges, such as 1-30 or 3,7,22")
    parser.add_argument("--jobs", type=int, default=4, help="simulations side by side")
    parser.add_argument("--timeout", type=float, default=900, help="seconds a simulation may take")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default=os.environ.get("SEED_SIM_RUN"),
                        help="simulator command with {files} (a file list), {top} and {plusargs}; default $SEED_SIM_RUN")
    parser.add_argument("--stamp", help="written after a passing regression, whose unchanged inputs are then not run again")
    args = parser.parse_args()

    try:
        if not args.run:
            raise Failure("no simulator command: give --run or set SEED_SIM_RUN")
        if args.jobs < 1:
            raise Failure("--jobs must be 1 or more")
        seeds = seed_list(args.seeds)
        benches = []
        for item in args.bench:
            name, _, design_path = item.partition("=")
            if not name or not design_path or not re.fullmatch(r"[\w.-]+", name):
                raise Failure(f"--bench {item!r} is not NAME=DESIGN_JSON")
            benches.append(read_bench(name, design_path))
    except Failure as failure:
        print(f"seed regression did not run: {failure}")
        return 1

    digest = inputs_digest(benches, args.run, seeds)
    summary_path = os.path.join(args.out, "summary.rst")
    if args.stamp and os.path.isfile(args.stamp) and os.path.isfile(summary_path):
        with open(args.stamp) as handle:
            if handle.read().strip() == digest:
                print(f"seed regression: inputs unchanged since the passing run of {summary_path}")
                with open(summary_path) as summary:
                    print(summary.read(), end="")
                return 0
    if args.stamp and os.path.exists(args.stamp):
        os.remove(args.stamp)

    # file lists and jobs
    os.makedirs(args.out, exist_ok=True)
    jobs = []
    for bench in benches:
        folder = os.path.join(args.out, bench["name"])
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        files_list = os.path.join(folder, "files.f")
        with open(files_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in bench["files"]) + "\n")
        for seed in seeds:
            for run_name, plusargs in bench["runs"]:
                jobs.append({"bench": bench["name"], "run": run_name, "seed": seed,
                             "log": os.path.join(folder, f"{run_name}_{seed}.log"),
                             "command": command_line(args.run, files_list, bench["top"], plusargs + [f"+seed={seed}"])})
    # seeds go first, so every bench and run is under way early
    jobs.sort(key=lambda job: job["seed"])

    names = " ".join(bench["name"] for bench in benches)
    print(f"seed regression: {len(jobs)} simulations of {names}, seeds {args.seeds}, {args.jobs} at a time", flush=True)
    started = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, job, args.timeout) for job in jobs]
        try:
            for future in concurrent.futures.as_completed(futures):
                result = future.result()
                results.append(result)
                if not result["passed"]:
                    print(f"FAIL {result['bench']} {result['run']} seed {result['seed']}: {result['reason']} ({result['log']})",
                          flush=True)
                if len(results) % 100 == 0:
                    print(f"  {len(results)} of {len(jobs)} done, {time.monotonic() - started:.0f} s", flush=True)
        except KeyboardInterrupt:
            for future in futures:
                future.cancel()
            raise
    elapsed = time.monotonic() - started

    text = write_summary(args.out, benches, results, seeds, args.jobs, elapsed)
    print(text, end="")
    failed = sum(1 for result in results if not result["passed"])
    if failed:
        print(f"seed regression failed: {failed} of {len(results)} simulations")
        return 1
    if args.stamp:
        with open(args.stamp, "w") as handle:
            handle.write(digest + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
