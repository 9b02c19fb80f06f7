#!/usr/bin/env python3
"""Print the parasitics of named nets from SPEF files side by side: capacitance to ground and coupling, each
resistor, and the Elmore delay from the driver to each load, coupling taken as grounded."""
import argparse
import collections
import re
import sys


def read_nets(path, names):
    """{net: {"total", "ground", "coupling", "nodes", "resistors", "pins", "scale"}} for the named nets, in fF and ohms."""
    wanted, index, found = set(names), {}, {}
    scale = {"C": 1.0, "R": 1.0}
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    net, section = None, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale[line[1]] = float(value) * units[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
                    key, _, name = line.strip().partition(" ")
                    index[key] = name.replace("\\", "")
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
            if line.startswith("*D_NET"):
                section = "net"
                word, total = line.split()[1:3]
                name = index.get(word, word.replace("\\", ""))
                if name in wanted:
                    net = found[name] = {"total": float(total) * scale["C"], "ground": 0.0, "coupling": 0.0,
                                         "nodes": collections.defaultdict(float), "resistors": [], "pins": [], "scale": dict(scale)}
                    part = None
                else:
                    net = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                part = "conn"
            elif line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*END"):
                net = None
            elif line.strip():
                words = line.split()
                if part == "conn" and words[0] in ("*I", "*P"):
                    # a top input port drives its net, as a cell's output pin does
                    driving = (words[0] == "*P") == (words[2] == "I")
                    net["pins"].append((plain(words[1], index), "driver" if driving else "load"))
                elif part == "cap" and len(words) == 3:
                    value = float(words[2]) * scale["C"]
                    net["ground"] += value
                    net["nodes"][plain(words[1], index)] += value
                elif part == "cap" and len(words) == 4:
                    value = float(words[3]) * scale["C"]
                    net["coupling"] += value
                    net["nodes"][plain(words[1], index)] += value
                elif part == "res":
                    net["resistors"].append((plain(words[1], index), plain(words[2], index), float(words[3]) * scale["R"]))
    return found


def plain(node, index):
    head, colon, tail = node.partition(":")
    return index.get(head, head).replace("\\", "") + colon + tail


def elmore(net):
    """{load pin: ns} from the driving pin over the resistor tree; capacitance in fF, resistance in ohms."""
    driver = next((pin for pin, role in net["pins"] if role == "driver"), None)
    if driver is None or not net["resistors"]:
        return {}
    links = collections.defaultdict(list)
    for one, other, ohms in net["resistors"]:
        links[one].append((other, ohms))
        links[other].append((one, ohms))
    parent, order, stack = {driver: (None, 0.0)}, [], [driver]
    while stack:
        node = stack.pop()
        order.append(node)
        for other, ohms in links[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                stack.append(other)
    below = dict(net["nodes"])
    for node in reversed(order):
        up = parent[node][0]
        if up is not None:
            below[up] = below.get(up, 0.0) + below.get(node, 0.0)
    delay = {driver: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * below.get(node, 0.0) * 1e-6
    return {pin: delay.get(pin) for pin, role in net["pins"] if role == "load"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", action="append", required=True, help="LABEL=FILE")
    parser.add_argument("nets", nargs="+")
    arguments = parser.parse_args()
    readings = {}
    for entry in arguments.spef:
        label, _, path = entry.partition("=")
        readings[label] = read_nets(path, arguments.nets)
    missing = [(label, name) for label, nets in readings.items() for name in arguments.nets if name not in nets]
    for label, name in missing:
        print(f"MISSING {name} in {label}")
    for name in arguments.nets:
        print(f"\nnet {name}")
        for label, nets in readings.items():
            net = nets.get(name)
            if net is None:
                continue
            ohms = [r for _, _, r in net["resistors"]]
            print(f"  {label:10s} total {net['total']:8.3f} fF  ground {net['ground']:8.3f}  coupling {net['coupling']:8.3f}  "
                  f"resistors {len(ohms)} sum {sum(ohms):8.2f} ohm")
            for pin, ns in elmore(net).items():
                print(f"  {label:10s} elmore to {pin}: {ns * 1e3 if ns is not None else float('nan'):8.3f} ps")
        for label, nets in readings.items():
            net = nets.get(name)
            for one, other, value in (net or {}).get("resistors", []):
                print(f"    {label:10s} R {one} {other} {value:.4f}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
