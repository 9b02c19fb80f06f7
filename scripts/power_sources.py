#!/usr/bin/env python3
"""Write the sign-off's supply feed points from the floorplan's list of chip feeds."""

import argparse
import csv


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("feeds", help="supply_feeds.csv written by the floorplan stage")
    parser.add_argument("output", help="TOML fragment for the sign-off configuration")
    args = parser.parse_args()

    points = {}
    with open(args.feeds) as handle:
        for row in csv.DictReader(handle):
            points.setdefault(row["net"], []).append((row["layer"], float(row["x_um"]), float(row["y_um"])))
    if sorted(points) != ["VDD", "VSS"]:
        raise SystemExit(f"power_sources.py: expected feeds of VDD and VSS, found {sorted(points)}")

    with open(args.output, "w") as out:
        out.write("# Written by scripts/power_sources.py from the floorplan's supply_feeds.csv; do not edit.\n")
        out.write("# The chip's TopMetal2 grid crosses the block's TopMetal1 straps every 200 um along each strap.\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
            out.write(f"sources.{net} = [{entries}]\n")


if __name__ == "__main__":
    main()
