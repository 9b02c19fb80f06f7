#!/usr/bin/env python3
"""The free spares after a revision, by cell and by kind of cluster, against what a change like eco2 takes."""
import argparse
import collections
import csv
import re
import sys


def read_plan(path):
    plan = {"dense": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "lattice":
                plan["lattice"] = [float(word) for word in words[1:5]]
            elif words[0] == "dense":
                plan["dense"].append([float(word) for word in words[2:6]])
    if "lattice" not in plan or not plan["dense"]:
        raise ValueError(f"{path}: no lattice or dense line")
    return plan


def read_core(path):
    units = core = None
    with open(path) as handle:
        for line in handle:
            words = line.split("\t")
            if words[0] == "units":
                units = int(words[1])
            elif words[0] == "core":
                core = [int(word) for word in words[1:5]]
    if units is None or core is None:
        raise ValueError(f"{path}: no units or core line")
    return core[0] / units, core[1] / units


def read_table(path, columns):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or not set(columns) <= set(rows[0]):
        raise ValueError(f"{path}: not a table with {', '.join(columns)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("left", help="the eco stage's spares_left.tsv")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", default="runs/reports/spares_placed.tsv", help="placed spare table, for the core")
    parser.add_argument("--need", required=True, help="spares_used.tsv of the change to be made once more")
    args = parser.parse_args()
    try:
        plan = read_plan(args.plan)
        core_x, core_y = read_core(args.table)
        left = read_table(args.left, ["spare", "spare_master"])
        need_rows = read_table(args.need, ["spare_master"])
    except (OSError, ValueError) as error:
        sys.exit(f"spares_left: {error}")

    # a spare counts in the region of its cluster's lattice point
    pitch_x, pitch_y, offset_x, offset_y = plan["lattice"]
    counts = collections.Counter()
    for row in left:
        found = re.match(r"spare_(\d+)_(\d+)_", row["spare"])
        if not found:
            sys.exit(f"spares_left: {row['spare']} is not named after its lattice point")
        x = core_x + offset_x + int(found.group(1)) * pitch_x
        y = core_y + offset_y + int(found.group(2)) * pitch_y
        dense = any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in plan["dense"])
        counts[(row["spare_master"], "dense" if dense else "general")] += 1
    need = collections.Counter(row["spare_master"] for row in need_rows)

    short = []
    print(f"{'cell':22} {'left, dense':>12} {'left, general':>14} {'change once more':>17}")
    for master in sorted({master for master, _ in counts} | set(need)):
        dense, general = counts[(master, "dense")], counts[(master, "general")]
        print(f"{master:22} {dense:12} {general:14} {need[master]:17}")
        if need[master] > dense:
            short.append(master)
    print(f"{'total':22} {sum(n for (_, kind), n in counts.items() if kind == 'dense'):12} "
          f"{sum(n for (_, kind), n in counts.items() if kind == 'general'):14} {sum(need.values()):17}")
    if short:
        print(f"FAIL the dense region lacks {', '.join(short)} for the change once more")
        sys.exit(1)
    else:
        print("the dense region still holds the change once more")


if __name__ == "__main__":
    main()
