#!/usr/bin/env python3
"""Cells of each layout stage by the class that added them, with the area of each class at the last stage.

The class follows from the name that each step gives the cells it adds. Fill cells are left out.
"""
import argparse
import pathlib
import re
import sys

STAGES = ["floorplan", "stitch", "place", "cts", "route", "hold", "finish"]

# first match wins
CLASSES = [
    ("port buffers", r"^(input|output)\d+$|^scan_(mode|out|in)_buffer"),
    ("reset trees", r"^reset_tree_"),
    ("scan-enable tree", r"^scan_enable_tree_"),
    ("lockup latch", r"^scan_lockup_"),
    ("clock tree", r"^clkbuf_|^clkload"),
    ("rebuffered nets", r"^rebuffer\d+$"),
    ("repair_design: fanout", r"^fanout\d+$"),
    ("repair_design: wire length and slew", r"^(max_length|max_cap|load_slew|wire)\d+$"),
    ("setup repair: split and rebuilt logic", r"^(split|remap|clone)\d+$"),
    ("hold delay cells", r"^hold\d+$"),
    ("antenna diodes", r"^(ANTENNA|antenna)"),
]


def lef_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def components(def_file):
    cells = []
    inside = False
    pending = ""
    for line in open(def_file):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        pending += " " + line.strip()
        if pending.rstrip().endswith(";"):
            words = pending.split()
            if words and words[0] == "-":
                cells.append((words[1].replace("\\", ""), words[2]))
            pending = ""
    return cells


def classify(name, master, sizes, fill_masters):
    if master in fill_masters:
        return None
    if master.startswith("RM_IHPSG13_"):
        return "SRAM macros"
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    if "tie" in master:
        return "tie cells"
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the block's build folder, with one folder a stage")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    fill_masters = {master for master in sizes if re.match(r"sg13g2_(fill|decap)_", master)}
    build = pathlib.Path(args.build)
    counts = {}
    areas = {}
    stages = []
    for stage in STAGES:
        def_file = build / stage / "chiloe_fmx.def"
        if not def_file.exists():
            continue
        stages.append(stage)
        for name, master in components(def_file):
            if master not in sizes:
                sys.exit(f"cell_classes: no LEF size for {master}")
            label = classify(name, master, sizes, fill_masters)
            if label is None:
                continue
            counts.setdefault(label, {}).setdefault(stage, 0)
            counts[label][stage] += 1
            if stage == stages[-1] or stage == "finish":
                areas.setdefault(stage, {}).setdefault(label, 0.0)
                areas[stage][label] += sizes[master]
    if not stages:
        sys.exit(f"cell_classes: no stage DEF under {build}")
    last = stages[-1]

    order = [label for label, _ in CLASSES] + ["tie cells", "synthesized logic", "SRAM macros"]
    order = [label for label in order if label in counts]
    width = max(len(label) for label in order) + 2
    print(f"{'class':<{width}}" + "".join(f"{stage:>10}" for stage in stages) + f"{'area um2':>12}")
    totals = {stage: 0 for stage in stages}
    for label in order:
        row = f"{label:<{width}}"
        for stage in stages:
            value = counts[label].get(stage, 0)
            totals[stage] += value
            row += f"{value:>10}"
        row += f"{areas[last].get(label, 0.0):>12.0f}"
        print(row)
    print(f"{'total':<{width}}" + "".join(f"{totals[stage]:>10}" for stage in stages)
          + f"{sum(areas[last].values()):>12.0f}")


if __name__ == "__main__":
    main()
