#!/usr/bin/env python3
"""Short excerpts of a sign-off run's reports, for the run records.

Writes the worst setup path of func at the slow corner, the worst hold path of func and of shift at the fast
corner, the static drop of each rail, the DRC and LVS items, and the global-route congestion summary of the
flow's route stage. A report or item that is missing stops the script. Paths that the items and notes give
inside the repository, its build folder or the run's folder are written from the repository root.
"""
import argparse
import json
import os
import pathlib
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
ROOT = pathlib.Path(__file__).resolve().parent.parent


def worst_path(report_file, group=None):
    text = pathlib.Path(report_file).read_text()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    best = None
    for block in blocks:
        if group and f"Path Group: {group}" not in block:
            continue
        found = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not found:
            continue
        slack = float(found.group(1))
        if best is None or slack < best[0]:
            end = block.index(found.group(0)) + len(found.group(0))
            best = (slack, block[:end])
    if best is None:
        sys.exit(f"signoff_excerpts: no path with a slack in {report_file}")
    return best[1]


def path_bases(run):
    """Absolute folders that the reports may name, each with its path from the repository root, longest first."""
    build = ROOT / "build"
    if run.absolute().is_relative_to(ROOT):
        run_from_root = pathlib.Path(os.path.relpath(run.absolute(), ROOT))
    elif run.resolve().is_relative_to(build.resolve()):
        run_from_root = pathlib.Path("build") / run.resolve().relative_to(build.resolve())
    else:
        sys.exit(f"signoff_excerpts: the run folder {run} is outside the repository and its build folder")
    bases = [(run.resolve(), run_from_root), (build.resolve(), pathlib.Path("build")),
             (ROOT, pathlib.Path("."))]
    return sorted(bases, key=lambda base: len(base[0].parts), reverse=True)


def relative_paths(text, bases):
    def shorten(found):
        path = pathlib.Path(found.group(0))
        for base, replacement in bases:
            if path.is_relative_to(base):
                return str(replacement / path.relative_to(base))
        return found.group(0)

    return re.sub(r"(?<![\w.])/[^\s,;:()'\"]+", shorten, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("--route-log", required=True, help="the flow's route stage log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    bases = path_bases(run)
    report = json.loads((run / "report.json").read_text())
    sections = [f"Excerpts of sign-off run {report['name']} ({report['verdict']}), written by scripts/signoff_excerpts.py"]

    sections.append(f"== worst setup path, func, {SLOW}\n"
                    + worst_path(run / "timing" / "func" / SLOW / "setup.rpt", "clk_line"))
    for mode in ("func", "shift"):
        sections.append(f"== worst hold path, {mode}, {FAST}\n"
                        + worst_path(run / "timing" / mode / FAST / "hold.rpt", "clk_line"))

    lines = []
    for name in ("ir", "drc", "lvs"):
        check = report["checks"].get(name)
        if not check:
            sys.exit(f"signoff_excerpts: the run has no {name} check")
        lines.append(f"{name}: {check['status']}")
        for item in check["items"]:
            lines.append(f"  {item['name']}: {item['status']}, {relative_paths(item['text'], bases)}")
        for note in check.get("notes", []):
            lines.append(f"  note: {relative_paths(note, bases)}")
    sections.append("== static drop, DRC and LVS\n" + "\n".join(lines))

    log = pathlib.Path(args.route_log).read_text().splitlines()
    table = [line for line in log if re.search(r"GRT-(9010|9013|0012)|overflow", line)]
    if not table:
        sys.exit(f"signoff_excerpts: no congestion summary in {args.route_log}")
    sections.append("== global-route congestion, as the route stage reported it\n" + "\n".join(table))

    pathlib.Path(args.out).write_text("\n\n".join(sections) + "\n")


if __name__ == "__main__":
    main()
