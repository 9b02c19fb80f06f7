#!/usr/bin/env python3
"""Tables of where a sign-off run's power goes: by class, by unit, by register group and by SRAM macro."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GATE = "sg13g2_slgcp_1"
LATCH = re.compile(r"sg13g2_dl")
FILL = re.compile(r"sg13g2_(fill|decap)_")
QUIET_W = 0.05e-6
TOP_GROUPS = 40
SHARED_CLOCK = "clock tree, shared"
OTHER_CLOCK = "pclk tree"


class Failure(Exception):
    pass


# inputs of the run

def read_figures(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        return {name: float(figures[name]) for name in FIGURES}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: cannot read the power figures: {error}") from None


def read_instances(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}") from None
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is not a number") from None
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power that is not finite")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} a second time")
            rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error}") from None
    with handle:
        for line in handle:
            found = ACTIVITY.match(line.rstrip("\n"))
            if found:
                name = found.group(1).replace("\\", "")
                activity[name] = (float(found.group(2)), float(found.group(3)))
    if "clk_line" not in activity:
        raise Failure(f"{path}: no activity of clk_line")
    return activity


# Liberty internal power of the macros

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\[\]:!&|+\-]+|[(){};,]|\\\n')


def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[position + 2].strip('"')
            stack[-1][2][word] = value
            position += 3
            while position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(word, arguments)
                while position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            position += 1
    return root


def expand_bus(name):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    high, low = int(found.group(2)), int(found.group(3))
    step = -1 if high >= low else 1
    return [f"{found.group(1)}[{bit}]" for bit in range(high, low + step, step)]


def read_macro_power(paths):
    """Per macro cell and pin: a list of (when, energy in pJ per toggle as the mean of rise and fall)."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(handle.read())
        for library in root[3]:
            for cell in library[3]:
                if cell[0] != "cell":
                    continue
                pins = cells.setdefault(cell[1][0], {})

                def walk(group):
                    for child in group[3]:
                        if child[0] == "pin":
                            models = []
                            for power in child[3]:
                                if power[0] != "internal_power":
                                    continue
                                energies = []
                                for table in power[3]:
                                    if table[0] in ("rise_power", "fall_power"):
                                        values = table[2].get("values", ["0"])
                                        energies.append(float(values[0].split(",")[0]))
                                if energies:
                                    models.append((power[2].get("when"), sum(energies) / len(energies)))
                            for pin in expand_bus(child[1][0]):
                                pins.setdefault(pin, []).extend(models)
                        if child[0] in ("bus", "pin"):
                            walk(child)

                walk(cell)
    return cells


def when_duty(expression, duty):
    """Probability of a when condition from the pins' duties, each pin taken as independent of the others."""
    tokens = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?|[!&|()]", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = disjunction()
            position += 1
            return value
        return duty(token)

    def conjunction():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            value *= primary()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            other = conjunction()
            value = value + other - value * other
        return value

    return disjunction()


def macro_model_w(instance, pins, activity):
    """Internal power of one macro as the timer forms it: energy times when-probability times toggle density."""
    def duty(pin):
        return activity.get(f"{instance}.{pin}", (0.0, 0.0))[1]

    total = 0.0
    by_pin = {}
    for pin, models in pins.items():
        density = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
        if not density:
            continue
        power = sum(energy * 1e-12 * density * (when_duty(when, duty) if when else 1.0) for when, energy in models)
        by_pin[pin] = power
        total += power
    return total, by_pin


# clock network

def clock_network(netlist, masters):
    """Leaves of each clock port, with the clock gates above them and the cells passed on the way."""
    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for net, pins in enumerate(netlist.nets):
        for component, pin in pins:
            if component is None:
                direction = netlist.ports.get(pin, "INOUT")
                (drivers if direction == "INPUT" else loads)[net].append((None, pin))
                continue
            info = masters[netlist.components[component][1]]
            base = unit_picture.bus_base(pin)
            if base in info.outputs:
                drivers[net].append((component, pin))
                outputs[component].append(net)
            elif base in info.inputs:
                loads[net].append((component, pin))

    roots = {}
    for net, pins in drivers.items():
        for component, pin in pins:
            if component is None and pin in ("clk_line", "pclk"):
                roots[pin] = net
    if "clk_line" not in roots:
        raise Failure("no net of the clk_line port")

    leaf = {}
    cell_clock = {}
    children = defaultdict(list)
    other_loads = []
    for clock, root in sorted(roots.items()):
        pending = [(root, 0, False, None)]
        while pending:
            net, depth, gated, parent = pending.pop()
            for component, pin in loads[net]:
                if component is None:
                    other_loads.append((clock, pin))
                    continue
                name, master, _ = netlist.components[component]
                info = masters[master]
                if info.kind == "BLOCK" or unit_picture.REGISTER.match(master):
                    leaf[component] = (clock, depth, gated)
                    if parent is not None:
                        children[parent].append(component)
                    continue
                if component in cell_clock:
                    continue
                if master != GATE and not re.match(r"sg13g2_(buf|inv)_", master):
                    other_loads.append((clock, name))
                    continue
                cell_clock[component] = clock
                if parent is not None:
                    children[parent].append(component)
                for out in outputs[component]:
                    pending.append((out, depth + 1, gated or master == GATE, component))
    return leaf, cell_clock, children, other_loads


# register groups

def register_name(instance):
    """Group, RTL member and bit of a flop: u_a.g_x[2].word[5]$_DFF_P_ is in u_a.g_x[*].word, member u_a.g_x[2].word."""
    base = instance.split("$", 1)[0]
    parts = base.split(".")
    last = re.fullmatch(r"([^\[\]]+)((?:\[\d+\])*)", parts[-1])
    if not last:
        return None
    indices = re.findall(r"\[\d+\]", last.group(2))
    path = parts[:-1]
    group = ".".join([re.sub(r"\[\d+\]", "[*]", part) for part in path] + [last.group(1)])
    member = ".".join(path + [last.group(1) + "".join(indices[:-1])])
    return group, member


# tables

def list_table(title, headings, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [headings] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.2f}"


def uw(watts):
    return f"{watts * 1e6:.2f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of one design in a sign-off run (power/, layout/, activity/, report.json)")
    parser.add_argument("--netlist", action="store_true", help="read layout/final.v in place of layout/final.def")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the kit's cells and SRAMs)")
    parser.add_argument("--out", help="tables to write (default: standard output)")
    parser.add_argument("--groups", help="write the register groups and SRAM ports that register_activity.py follows")
    parser.add_argument("--top-groups", type=int, default=TOP_GROUPS)
    args = parser.parse_args()

    try:
        text, groups_text = record(args)
    except Failure as failure:
        sys.exit(f"power_record: {failure}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.groups:
        with open(args.groups, "w") as handle:
            handle.write(groups_text)


def record(args):
    run = args.run
    figures = read_figures(os.path.join(run, "report.json"))
    rows = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    libraries = sorted(os.path.join(run, "power", name) for name in os.listdir(os.path.join(run, "power"))
                       if re.fullmatch(r"macro\d*\.lib", name))
    macro_power = read_macro_power(libraries)
    masters = unit_picture.read_lefs(args.lef or unit_picture.default_lefs())
    layout = os.path.join(run, "layout", "final.v" if args.netlist else "final.def")
    if not os.path.isfile(layout):
        raise Failure(f"{layout}: no such file")
    netlist = unit_picture.read_verilog(layout) if args.netlist else unit_picture.read_def(layout)
    missing = sorted({master for _, master, _ in netlist.components if master not in masters})
    if missing:
        raise Failure(f"no LEF for {', '.join(missing[:8])}")

    # every component once in the power table, and the table adding up to the run's figure
    names = [name for name, _, _ in netlist.components]
    absent = [name for name in names if name not in rows]
    extra = set(rows) - set(names)
    if args.netlist:
        # the netlist leaves out the fill cells
        extra = {name for name in extra if not FILL.match(rows[name][0])}
    if absent or extra:
        example = (absent or sorted(extra))[:4]
        raise Failure(f"power table and layout disagree: {len(absent)} components without a row, "
                      f"{len(extra)} rows without a component ({', '.join(example)})")
    total_w = sum(row[4] for row in rows.values())
    if abs(total_w * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Failure(f"power table adds up to {total_w * 1e3:.3f} mW, the run reports {figures['power_mw']:.3f} mW")
    clock_hz = activity["clk_line"][0] / 2

    # cells that a revision's patch adds carry its name in front of the unit (eco1_u_deskew.)
    original = netlist.components
    netlist.components = [(re.sub(r"^eco\d+_", "", name), master, place) for name, master, place in original]
    group, _, _, _ = unit_picture.attribute(netlist, masters)
    netlist.components = original
    leaf, cell_clock, children, other_loads = clock_network(netlist, masters)

    def power(number):
        return rows[netlist.components[number][0]][4]

    # classes
    classes = defaultdict(lambda: [0, 0.0])
    kind_of = {}
    for number, (name, master, _) in enumerate(netlist.components):
        info = masters[master]
        if info.kind == "BLOCK":
            kind = "SRAM macros"
        elif unit_picture.REGISTER.match(master):
            clock, _, gated = leaf.get(number, (None, 0, False))
            if clock is None:
                raise Failure(f"{name} ({master}) is reached by no clock port")
            if LATCH.match(master):
                kind = "scan lockup latch"
            elif clock == "pclk":
                kind = "flops on pclk"
            else:
                kind = "flops behind clock gates" if gated else "flops on free-running clk_line leaves"
        elif number in cell_clock:
            if master == GATE:
                kind = "clock gates"
            else:
                kind = "clk_line tree buffers" if cell_clock[number] == "clk_line" else "pclk tree buffers"
        elif master == GATE:
            raise Failure(f"clock gate {name} is not on a clock net")
        else:
            kind = "combinational and other cells"
        kind_of[number] = kind
        classes[kind][0] += 1
        classes[kind][1] += power(number)
    order = ["SRAM macros", "flops on free-running clk_line leaves", "flops behind clock gates", "flops on pclk",
             "scan lockup latch", "clk_line tree buffers", "clock gates", "pclk tree buffers",
             "combinational and other cells"]
    flops = ("flops on free-running clk_line leaves", "flops behind clock gates", "flops on pclk", "scan lockup latch")
    class_rows = []
    for kind in order:
        count, watts = classes.get(kind, (0, 0.0))
        per = uw(watts / count) if count and kind in flops else ""
        class_rows.append([kind, f"{count:,}", mw(watts), share(watts, total_w), per])
    class_rows.append(["total", f"{sum(count for count, _ in classes.values()):,}", mw(total_w), "100.0", ""])
    text = [list_table("Power by class", ["class", "cells", "mW", "%", "uW a flop"], class_rows, [40, 12, 12, 10, 12])]

    sequential = sum(classes[kind][1] for kind in flops)
    clock_cells = sum(classes[kind][1] for kind in ("clk_line tree buffers", "clock gates", "pclk tree buffers"))
    compared = [
        ["macros", f"{figures['macro_power_mw']:.2f}", mw(classes['SRAM macros'][1])],
        ["sequential", f"{figures['sequential_power_mw']:.2f}", mw(sequential)],
        ["clock", f"{figures['clock_power_mw']:.2f}", mw(clock_cells)],
        ["combinational", f"{figures['combinational_power_mw']:.2f}", mw(classes['combinational and other cells'][1])],
        ["total", f"{figures['power_mw']:.2f}", mw(total_w)],
    ]
    text.append(list_table("The run's figures beside the classes", ["group", "report.json (mW)", "classes (mW)"],
                           compared, [30, 20, 20]))

    # clock tree
    tree_rows = []
    for clock in ("clk_line", "pclk"):
        buffers = [number for number, found in cell_clock.items()
                   if found == clock and netlist.components[number][1] != GATE]
        gates = [number for number, found in cell_clock.items() if found == clock and netlist.components[number][1] == GATE]
        leaves = [(depth, gated) for number, (found, depth, gated) in leaf.items() if found == clock]
        if not leaves:
            continue
        sizes = defaultdict(int)
        for number in buffers:
            sizes[netlist.components[number][1]] += 1
        depths = sorted({depth for depth, _ in leaves})
        tree_rows.append([clock, f"{len(leaves):,}", f"{sum(gated for _, gated in leaves):,}", str(len(gates)),
                          f"{depths[0]} to {depths[-1]}" if depths[0] != depths[-1] else str(depths[0]),
                          ", ".join(f"{count} {master}" for master, count in sorted(sizes.items())),
                          mw(sum(power(number) for number in buffers + gates))])
    text.append(list_table("Clock trees", ["clock", "leaves", "behind a gate", "gates", "levels",
                                           "buffers and inverters", "mW"], tree_rows, [10, 10, 10, 8, 12, 40, 10]))
    if other_loads:
        text.append(f"Clock nets also reach {len(other_loads)} other loads, such as "
                    f"{', '.join(str(load[1]) for load in other_loads[:4])}.\n")

    # units; a clock buffer belongs to a unit only when every leaf below it does
    memo = {}

    def leaf_units(number):
        if number in memo:
            return memo[number]
        memo[number] = set()
        found = set()
        for child in children.get(number, []):
            if child in leaf:
                found.add(group[child])
            else:
                found |= leaf_units(child)
        memo[number] = found
        return found

    units = defaultdict(lambda: defaultdict(float))
    flop_count = defaultdict(int)
    for number, (name, master, _) in enumerate(netlist.components):
        kind = kind_of[number]
        label = group[number]
        if number in cell_clock and master != GATE:
            below = leaf_units(number)
            label = next(iter(below)) if len(below) == 1 else SHARED_CLOCK
            if cell_clock[number] == "pclk" and label == SHARED_CLOCK:
                label = OTHER_CLOCK
            column = "clock"
        elif kind == "SRAM macros":
            column = "macros"
        elif kind in flops:
            column = "flops"
            flop_count[label] += 1
        elif kind == "clock gates":
            column = "clock"
        else:
            column = "logic"
        if label is None:
            label = "no unit" if masters[master].kind not in unit_picture.LEFT_OUT else "fill and antenna cells"
        units[label][column] += power(number)
    unit_rows = []
    labels = unit_picture.UNIT_NAMES + [SHARED_CLOCK, OTHER_CLOCK] + unit_picture.CLASS_NAMES + \
        sorted(set(units) - set(unit_picture.UNIT_NAMES) - {SHARED_CLOCK, OTHER_CLOCK} - set(unit_picture.CLASS_NAMES))
    for label in labels:
        if label not in units:
            continue
        parts = units[label]
        whole = sum(parts.values())
        unit_rows.append([label, mw(parts["macros"]), f"{flop_count[label]:,}", mw(parts["flops"]),
                          mw(parts["clock"]), mw(parts["logic"]), mw(whole), share(whole, total_w)])
    text.append(list_table("Power by unit", ["unit or class", "macros (mW)", "flops", "flops (mW)",
                                             "clock cells (mW)", "logic (mW)", "total (mW)", "%"],
                           unit_rows, [28, 10, 8, 10, 10, 10, 10, 8]))

    # register groups
    registers = defaultdict(lambda: {"flops": 0, "watts": 0.0, "quiet": 0, "gated": 0, "members": defaultdict(int)})
    for number, (name, master, _) in enumerate(netlist.components):
        if kind_of[number] not in flops or LATCH.match(master):
            continue
        found = register_name(name)
        if not found:
            raise Failure(f"cannot read a register name from {name}")
        entry = registers[found[0]]
        entry["flops"] += 1
        entry["watts"] += power(number)
        entry["quiet"] += rows[name][2] < QUIET_W
        entry["gated"] += kind_of[number] == "flops behind clock gates"
        entry["members"][found[1]] += 1
    ranked = sorted(registers.items(), key=lambda item: -item[1]["watts"])[:args.top_groups]
    group_rows = []
    for name, entry in ranked:
        gated = "yes" if entry["gated"] == entry["flops"] else "no" if not entry["gated"] else f"{entry['gated']} of them"
        group_rows.append([f"``{name}``", str(entry["flops"]), f"{entry['watts'] * 1e3:.3f}",
                           uw(entry["watts"] / entry["flops"]), str(entry["quiet"]), gated])
    covered = sum(entry["watts"] for _, entry in ranked)
    text.append(list_table(f"The {len(ranked)} register groups of most power",
                           ["group", "flops", "mW", "uW a flop", "switching under 0.05 uW", "gated"],
                           group_rows, [44, 8, 10, 10, 14, 10]))
    text.append(f"These groups hold {sum(entry['flops'] for _, entry in ranked):,} of "
                f"{sum(entry['flops'] for entry in registers.values()):,} flops and draw {covered * 1e3:.2f} mW "
                f"of the {sequential * 1e3:.2f} mW of all flops.\n")

    # macros and their ports
    macro_rows = []
    port_rows = []
    groups_lines = []
    for number, (name, master, _) in sorted(enumerate(netlist.components), key=lambda item: item[1][0]):
        if masters[master].kind != "BLOCK":
            continue
        if master not in macro_power:
            raise Failure(f"no Liberty power for {master} in {', '.join(libraries)}")
        row = rows[name]
        model, by_pin = macro_model_w(name, macro_power[master], activity)
        clock_pins = sum(watts for pin, watts in by_pin.items() if pin.endswith("_CLK"))
        macro_rows.append([f"``{name}``", master.replace("RM_IHPSG13_", "").replace("_512x32_c2_bm_bist", ""),
                           mw(row[4]), mw(row[1]), mw(model), mw(clock_pins)])
        ports = sorted({pin[0] for pin in macro_power[master] if re.fullmatch(r"[AB]_MEN", pin)})
        for port in ports:
            figures_of = {}
            for signal in ("MEN", "WEN", "REN"):
                key = f"{name}.{port}_{signal}"
                if key not in activity:
                    raise Failure(f"no activity for {key}")
                figures_of[signal] = activity[key]
            men = figures_of["MEN"][1]

            def split(signal):
                other = figures_of[signal][1]
                if other in (0.0, 1.0) or men in (0.0, 1.0):
                    return f"{men * other:.3f}"
                return f"{max(0.0, men + other - 1):.3f} to {min(men, other):.3f} ({men * other:.3f})"

            port_rows.append([f"``{name}``", port]
                             + [f"{figures_of[signal][1]:.3f} / {figures_of[signal][0] / clock_hz:.4f}"
                                for signal in ("MEN", "WEN", "REN")]
                             + [f"{men:.3f}", split("WEN"), split("REN")])
        groups_lines.append(f"sram\t{name}\t{master}\t{' '.join(ports)}")
    text.append(list_table("SRAM macros", ["instance", "cell", "mW", "internal (mW)",
                                           "from Liberty and duties (mW)", "clock pins (mW)"],
                           macro_rows, [40, 10, 8, 10, 12, 10]))
    text.append(list_table("SRAM ports in the power run (duty / toggles a cycle)",
                           ["instance", "port", "MEN", "WEN", "REN", "accesses a cycle", "writes a cycle",
                            "reads a cycle"], port_rows, [34, 6, 12, 12, 12, 10, 14, 14]))
    text.append(
        "The duty of MEN is the share of time that the enable is high. The simulation has no delays and the "
        "enables move only at clk_line edges, so this share equals the share of rising edges that find MEN high, "
        "the accesses a cycle. The split into writes and reads is exact only where WEN or REN is tied. "
        "Elsewhere the duties give only bounds (max(0, MEN + WEN - 1) to min(MEN, WEN)), and the figure in "
        "parentheses is the product of the duties, which the timer takes for the when-conditions because it "
        "treats every pin as independent of the others.\n")

    register_lines = []
    for name, entry in ranked:
        members = " ".join(f"{member}:{count}" for member, count in sorted(entry["members"].items()))
        register_lines.append(f"register\t{name}\t{entry['flops']}\t{members}")
    header = f"clock_hz\t{clock_hz:.1f}\tpower_mw\t{figures['power_mw']:.3f}"
    return "\n".join(text) + "\n", "\n".join([header] + register_lines + groups_lines) + "\n"


if __name__ == "__main__":
    main()
