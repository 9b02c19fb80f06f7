#!/usr/bin/env python3
"""Copy a netlist with the test enable of every clock gate on scan_mode, as the gates were wired before."""

import argparse
import re
import sys


def rewire(text, cell, pin, net):
    count = 0

    def one(match):
        nonlocal count
        count += 1
        return re.sub(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", match.group(0))

    text = re.sub(r"^\s*" + re.escape(cell) + r"\s.*?\);", one, text, flags=re.M | re.S)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    parser.add_argument("--pin", default="SCE")
    parser.add_argument("--net", default="scan_mode")
    args = parser.parse_args()
    text, count = rewire(open(args.netlist).read(), args.cell, args.pin, args.net)
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{count} {args.cell} with {args.pin} on {args.net}")
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
