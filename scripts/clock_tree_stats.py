#!/usr/bin/env python3
"""Levels, buffers and sinks of the clk_line tree in a DEF, counted from the clock port through buffers and clock gates."""

import argparse
import collections
import re
import sys

BUFFER = re.compile(r"sg13g2_buf_\d+$")
GATE = re.compile(r"sg13g2_slgcp_\d+$")


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        components[match.group(1).replace("\\", "")] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for block in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", block, re.S)
        if not head:
            continue
        body = head.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[head.group(1).replace("\\", "")] = pins
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--clock", default="clk_line")
    args = parser.parse_args()
    components, nets = read_def(args.def_file)

    # net driven by each buffer or gate output
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ("X", "GCLK") and inst in components:
                output_net[inst] = net
    root = [net for net, pins in nets.items() if ("PIN", args.clock) in pins]
    if len(root) != 1:
        sys.exit(f"{args.def_file}: no single net on pin {args.clock}")

    buffers = collections.Counter()
    levels = collections.Counter()
    sinks = collections.Counter()
    gated_sinks = 0
    gated_buffers = 0
    gates = 0
    gated_macros = []
    depth_of_sinks = collections.Counter()
    stack = [(root[0], 0, False)]
    seen = set()
    while stack:
        net, depth, gated = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or pin in ("X", "GCLK"):
                continue
            cell = components.get(inst)
            if cell is None:
                sys.exit(f"{args.def_file}: net {net} names an unknown instance {inst}")
            if BUFFER.match(cell) and pin == "A" and inst in output_net:
                buffers[cell] += 1
                levels[depth + 1] += 1
                gated_buffers += gated
                stack.append((output_net[inst], depth + 1, gated))
            elif GATE.match(cell) and pin == "CLK" and inst in output_net:
                gates += 1
                stack.append((output_net[inst], depth + 1, True))
            elif pin in ("CLK", "A_CLK", "B_CLK", "GATE_N"):
                kind = "macro" if pin.endswith("_CLK") and pin != "CLK" else "register"
                sinks[kind] += 1
                gated_sinks += gated and kind == "register"
                if gated and kind == "macro":
                    gated_macros.append(f"{inst}/{pin}")
                depth_of_sinks[depth] += 1
            else:
                sinks[f"other ({cell}/{pin})"] += 1

    print(f"clock {args.clock} in {args.def_file}")
    print(f"buffers {sum(buffers.values())} ({', '.join(f'{n} {c}' for c, n in sorted(buffers.items()))}), {gated_buffers} of them behind clock gates")
    print(f"clock gates {gates}")
    print(f"sinks {', '.join(f'{n} {k}' for k, n in sorted(sinks.items()))}, {gated_sinks} registers behind clock gates")
    print(f"buffer levels {max(levels) if levels else 0}: " + ", ".join(f"{d}:{levels[d]}" for d in sorted(levels)))
    print("sinks by depth (buffers and gates above them): " + ", ".join(f"{d}:{depth_of_sinks[d]}" for d in sorted(depth_of_sinks)))
    if not sinks.get("register"):
        sys.exit("no registers found on the tree")
    if gated_macros:
        sys.exit("SRAM clock pins behind a clock gate: " + " ".join(gated_macros))


if __name__ == "__main__":
    main()
