#!/usr/bin/env python3
"""Prove a gate netlist of the block equal to its RTL with eqcheck.

The reference comes from gatesyn ref, the hints from the stages of the
synthesis run. The scan outputs are taken off both designs and scan_en is
held low, so that a netlist with stitched chains compares in functional mode.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    """The netlist with these outputs turned into plain wires."""
    for port in ports:
        end = text.index(");")
        head = re.sub(rf"\s*,\s*\\?{port}\b(?=\s*[,)]|\s*$)", "", text[:end])
        body, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?\\?{port}\s*;",
                              lambda found: f"wire {found.group(1) or ''}{port};", text[end:], count=1)
        if not count:
            sys.exit(f"equivalence.py: the netlist has no output {port}")
        text = head + body
    return text


def findings_need_dont_care(path):
    kinds = {"x", "undriven", "full_case", "parallel_case", "z"}
    with open(path) as handle:
        return sorted({line.split()[0] for line in handle if line.split() and line.split()[0] in kinds})


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="the folder of synthesize -stages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE, an input held in the comparison")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses symbolic links and inputs in its working folder
    work = os.path.realpath(args.out)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", reference + ".findings",
               "--threads", args.threads]
    command += [word for lib in args.lib for word in ("--lib", lib)]
    command += [word for port in args.remove_port for word in ("--remove-port", port)]
    command += [os.path.abspath(path) for path in args.rtl]
    if subprocess.run(command).returncode:
        sys.exit("equivalence.py: gatesyn ref failed")

    with open(args.netlist) as handle:
        netlist = strip_ports(handle.read(), args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    # an x of the rtl may then take any value, so a pass says less
    loose = findings_need_dont_care(reference + ".findings")
    if loose:
        print(f"equivalence.py: the reference holds {', '.join(loose)}, so golden_x is dont_care")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    held = ", ".join(f"{name}: {value}" for name, value in (pair.split("=") for pair in args.hold))
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # several clocks: glitches and crossings are left to the crossing check of sign-off
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if held:
        job.append(f"constants: {{{held}}}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # only exit 0 is a proof; 2 is no answer
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict" in line]
    print(verdict[-1] if verdict else f"eqcheck gave no verdict, exit {result.returncode}; see {work}/run.log")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
