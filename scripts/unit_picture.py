#!/usr/bin/env python3
"""Table of cells and area per top-level unit, from a DEF or a synthesized netlist, and a picture of the placed cells by unit."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit, instance prefixes, fill colour
UNITS = [
    ("decoder A", ["u_rx_a"], 0x1F77B4),
    ("decoder B", ["u_rx_b"], 0xFF7F0E),
    ("deskew and merge", ["u_deskew"], 0x2CA02C),
    ("transmitter A", ["u_tx_a"], 0x9EDAE5),
    ("transmitter B", ["u_tx_b"], 0xFFD24D),
    ("equalizer", ["u_equalizer"], 0x9467BD),
    ("register file", ["u_regs"], 0xD62728),
    ("local input", ["u_local_in"], 0x8C564B),
    ("slot table", ["u_slot_table"], 0xE377C2),
    ("line init and resets", ["u_line_init", "u_line_reset_sync", "u_apb_reset_sync"], 0x000000),
]
UNIT_NAMES = [unit for unit, _, _ in UNITS]
UNIT_OF_PREFIX = {prefix: unit for unit, prefixes, _ in UNITS for prefix in prefixes}

# classes of their own, first match wins
CLASSES = [
    ("ports", r"(input|output)\d+|scan_(mode|out|in)_buffer.*", 0x505050),
    ("reset and scan trees", r"reset_tree_.*|scan_enable_tree_.*|scan_lockup_.*", 0x969696),
    ("clock tree", r"clkbuf_.*|clkload\d+", 0xC8C8C8),
]
CLASS_NAMES = [label for label, _, _ in CLASSES]
CLASS_PATTERN = re.compile("|".join(pattern for _, pattern, _ in CLASSES))
NO_UNIT = "no unit found"

LAYOUT_ADDED = re.compile(
    r"(rebuffer|fanout|hold|max_length|max_cap|load_slew|split|remap|clone|wire|input|output)\d+")
LEFT_OUT = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")

RULE = """\
Registers, clock gates, tie cells and macros whose instance name starts with a
unit (u_rx_a., u_regs. and so on) belong to that unit, and so do the gates that
synthesis left inside a kept hierarchy (u_regs.u_bank._0353_). Clock tree
buffers (clkbuf_*, clkload*) form the class "clock tree", the reset and
scan-enable tree buffers and the lockup latch (reset_tree_*, scan_enable_tree_*,
scan_lockup_*) the class "reset and scan trees", and the port buffers (input*,
output*, scan_*_buffer*) the class "ports". These classes are not units.

Every other cell is attributed by connectivity. A search runs forward from its
output through combinational cells and buffers and stops on each path at the
first register, clock gate, macro or output port. The cell takes the unit that
owns most of the sinks reached, each sink counted once, and a tie goes to the
unit listed first. The search does not enter the clock, reset and scan trees.
An output port belongs to the unit of most registers and macros in its fan-in.
A cell that reaches no sink with a unit takes the unit of most of the cells
that drive its inputs, searching backward through cells without a unit. A
repair buffer that the trees cut off from every unit both ways (a fanout
buffer between two reset tree levels) joins the class of the tree cells
around it.

Layout buffers are the buffers and delay cells that the layout adds under the
names above (rebuffer*, fanout*, hold*, max_length*, max_cap*, load_slew*,
split*, remap*, clone*, wire*, input*, output*) and every cell of the three
classes. Combinational cells are all the other cells that are neither
registers nor clock gates, tie cells included."""

LEGEND_RULE = ["Cells without a unit in their name take the unit of most registers, macros and output ports",
               "that their output reaches first, or else the unit of the cells that drive their inputs."]


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    return lefs


class Master:
    def __init__(self):
        self.width = self.height = 0.0
        self.kind = "CORE"
        self.outputs = set()
        self.inputs = set()


def bus_base(pin):
    return pin.split("[", 1)[0]


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    masters[name] = Master()
                elif not name:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    kind = words[2] if len(words) > 3 and words[1] == "CORE" else words[1]
                    masters[name].kind = kind.rstrip(";")
                elif words[0] == "SIZE" and pin is None:
                    masters[name].width, masters[name].height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        masters[name].outputs.add(bus_base(pin))
                    elif words[1] == "INPUT":
                        masters[name].inputs.add(bus_base(pin))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


class Netlist:
    """Components as (name, master, placement or None), ports by direction, nets as lists of pins.

    A pin is (component index, pin name) or (None, port name).
    """

    def __init__(self):
        self.design = None
        self.units = 1000
        self.die = None
        self.declared = None
        self.components = []
        self.ports = {}
        self.nets = []


def read_def(path):
    netlist = Netlist()
    with open(path) as source:
        for line in source:
            if line.startswith("DESIGN "):
                netlist.design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                netlist.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                netlist.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                netlist.declared = int(line.split()[1])
                break

        statement = ""
        for line in source:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            netlist.components.append((words[1].replace("\\", ""), words[2], place))

        section = None
        pins = None
        index = {name: number for number, (name, _, _) in enumerate(netlist.components)}
        for line in source:
            if line.startswith("PINS "):
                section = "PINS"
            elif line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END "):
                section = None
                pins = None
            elif section == "PINS" and "+ DIRECTION" in line:
                words = line.split()
                netlist.ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1]
            elif section == "NETS":
                text = line.strip()
                if text.startswith("- "):
                    pins = []
                    netlist.nets.append(pins)
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if pins is None:
                    continue
                # only the pins before the first option count, because the routing after it has bracketed points too
                ended = "+" in text or text.endswith(";")
                text = text.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance == "PIN":
                        pins.append((None, pin.replace("\\", "")))
                    elif instance.replace("\\", "") in index:
                        pins.append((index[instance.replace("\\", "")], pin.replace("\\", "")))
                    else:
                        sys.exit(f"{path}: net {len(netlist.nets)} names {instance}, which is not a component")
                if ended:
                    pins = None
    if netlist.die is None or not netlist.components:
        sys.exit(f"{path}: no DIEAREA or no COMPONENTS")
    if not netlist.nets:
        sys.exit(f"{path}: no NETS")
    return netlist


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def read_verilog(path, top=None):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    # statements of each module
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        statements = []
        statement = []
        position += 2
        while tokens[position] != "endmodule":
            if tokens[position] == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(tokens[position])
            position += 1
        modules[name] = statements[1:]
    if not modules:
        sys.exit(f"{path}: no module")
    top = top or list(modules)[-1]
    if top not in modules:
        sys.exit(f"{path}: no module {top}")

    ranges = {}
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    def identifier(word):
        return word[1:] if word.startswith("\\") else word

    def expand(words, at):
        word = words[at]
        if word == "{":
            at += 1
            if words[at].isdigit() and words[at + 1] == "{":
                count = int(words[at])
                bits, at = expand(words, at + 1)
                return bits * count, at + 1
            bits = []
            while True:
                part, at = expand(words, at)
                bits += part
                if words[at] == "}":
                    return bits, at + 1
                at += 1
        if "'" in word or word.isdigit():
            width = int(word.split("'")[0]) if word.split("'")[0] else 1
            return [None] * width, at + 1
        name = identifier(word)
        at += 1
        if at < len(words) and words[at] == "[":
            if words[at + 2] == ":":
                high, low = int(words[at + 1]), int(words[at + 3])
                at += 5
            else:
                high = low = int(words[at + 1])
                at += 3
                return [f"{name}[{high}]"], at
        elif name in ranges:
            high, low = ranges[name]
        else:
            return [name], at
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(high, low - step, -step)], at

    netlist = Netlist()
    netlist.design = top
    connections = []
    for words in modules[top]:
        if not words:
            continue
        if words[0] in DECLARATIONS:
            at = 1
            while words[at] in DECLARATIONS or words[at] == "signed":
                at += 1
            span = None
            if words[at] == "[":
                span = (int(words[at + 1]), int(words[at + 3]))
                at += 5
            names = [identifier(word) for word in words[at:] if word != ","]
            for name in names:
                if span:
                    ranges[name] = span
                if words[0] in ("input", "output", "inout"):
                    bits, _ = expand([name], 0)
                    for bit in bits:
                        netlist.ports[bit] = words[0].upper()
        elif words[0] == "assign":
            equal = words.index("=")
            left, _ = expand(words, 1)
            right, _ = expand(words, equal + 1)
            for target, value in zip(left, right):
                if target and value:
                    parent[root(target)] = root(value)
        else:
            at = 1
            if words[at] == "#":
                depth = 0
                at += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(words[at], 0)
                    at += 1
                    if depth == 0:
                        break
            name = identifier(words[at])
            if words[at + 1] != "(" or words[at + 2] != ".":
                sys.exit(f"{path}: cannot read the instance {name} (connections by order are not read)")
            netlist.components.append((name, words[0], None))
            at += 2
            while words[at] == ".":
                pin = words[at + 1]
                if words[at + 3] == ")":
                    bits, at = [], at + 4
                else:
                    bits, at = expand(words, at + 3)
                    at += 1
                connections.append((len(netlist.components) - 1, pin, bits))
                if words[at] == ",":
                    at += 1

    nets = {}
    for port in netlist.ports:
        nets.setdefault(root(port), []).append((None, port))
    for component, pin, bits in connections:
        for bit in bits:
            if bit is not None:
                nets.setdefault(root(bit), []).append((component, pin))
    netlist.nets = list(nets.values())
    # counted again from the raw lines, for the check
    if len(modules) == 1:
        headers = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M)
        netlist.declared = sum(1 for word in headers if word not in DECLARATIONS | {"module", "assign"})
    return netlist


def attribute(netlist, masters):
    """Unit or class of each component, and how it was found: name, fanout, fanin or None."""
    count = len(netlist.components)
    group = [None] * count
    how = [None] * count
    sink = [False] * count
    through = [False] * count
    for number, (name, master, _) in enumerate(netlist.components):
        info = masters[master]
        if info.kind in LEFT_OUT:
            continue
        for label, pattern, _ in CLASSES:
            if re.fullmatch(pattern, name):
                group[number] = label
                how[number] = "name"
                break
        else:
            top = re.split(r"[./]", name, maxsplit=1)
            if len(top) > 1:
                if top[0] not in UNIT_OF_PREFIX:
                    sys.exit(f"instance under a top-level name without a unit: {name}")
                group[number] = UNIT_OF_PREFIX[top[0]]
                how[number] = "name"
        if info.kind == "BLOCK" or REGISTER.match(master) or CLOCK_GATE.match(master):
            sink[number] = True
        elif group[number] not in CLASS_NAMES or group[number] == "ports":
            through[number] = True

    # drivers and loads of each net
    drivers = [[] for _ in netlist.nets]
    loads = [[] for _ in netlist.nets]
    outputs = [[] for _ in range(count)]
    inputs = [[] for _ in range(count)]
    for net, pins in enumerate(netlist.nets):
        for component, pin in pins:
            if component is None:
                direction = netlist.ports.get(pin, "INOUT")
                (drivers if direction == "INPUT" else loads)[net].append((None, pin))
                continue
            info = masters[netlist.components[component][1]]
            base = bus_base(pin)
            if base in info.outputs:
                drivers[net].append((component, pin))
                outputs[component].append(net)
            elif base in info.inputs:
                loads[net].append((component, pin))
                inputs[component].append(net)

    # output ports take the unit of the registers and macros behind them
    port_unit = {}
    for net, pins in enumerate(loads):
        for component, port in pins:
            if component is not None:
                continue
            votes = {}
            seen = set()
            pending = [net]
            while pending:
                for driver, _ in drivers[pending.pop()]:
                    if driver is None or driver in seen:
                        continue
                    seen.add(driver)
                    if sink[driver]:
                        if group[driver] in UNIT_NAMES:
                            votes[group[driver]] = votes.get(group[driver], 0) + 1
                    elif through[driver]:
                        pending += inputs[driver]
            port_unit[port] = winner(votes)

    # one bit a sink, grouped by unit
    sinks = {unit: [] for unit in UNIT_NAMES}
    for number in range(count):
        if sink[number] and group[number] in sinks:
            sinks[group[number]].append(number)
    for port, unit in port_unit.items():
        if unit:
            sinks[unit].append(port)
    bit = {}
    spans = []
    for unit in UNIT_NAMES:
        start = len(bit)
        for key in sinks[unit]:
            bit[key] = len(bit)
        spans.append((unit, start, len(bit) - start))

    # sinks reached from each net, depth first through cells that pass the search on
    direct = [0] * len(netlist.nets)
    children = [[] for _ in netlist.nets]
    for net, pins in enumerate(loads):
        for component, pin in pins:
            key = pin if component is None else component
            if key in bit and (component is None or sink[component]):
                direct[net] |= 1 << bit[key]
            elif component is not None and through[component]:
                children[net] += outputs[component]
    reach = [0] * len(netlist.nets)
    state = [0] * len(netlist.nets)
    for start in range(len(netlist.nets)):
        if state[start]:
            continue
        stack = [(start, False)]
        while stack:
            net, finished = stack.pop()
            if finished:
                value = direct[net]
                for child in children[net]:
                    value |= reach[child]
                reach[net] = value
                state[net] = 2
                continue
            if state[net]:
                continue
            state[net] = 1
            stack.append((net, True))
            # a net still open here closes a loop, which adds nothing
            stack += [(child, False) for child in children[net] if not state[child]]

    def votes_of(value):
        votes = {}
        for unit, start, width in spans:
            hits = ((value >> start) & ((1 << width) - 1)).bit_count()
            if hits:
                votes[unit] = hits
        return votes

    forward = [None] * count
    for number in range(count):
        if through[number]:
            value = 0
            for net in outputs[number]:
                value |= reach[net]
            forward[number] = winner(votes_of(value))
            if group[number] is None and forward[number]:
                group[number] = forward[number]
                how[number] = "fanout"

    # the rest look back at their drivers
    for number in range(count):
        if group[number] is not None or not through[number]:
            continue
        votes = {}
        seen = {number}
        pending = list(inputs[number])
        while pending:
            for driver, _ in drivers[pending.pop()]:
                if driver is None or driver in seen:
                    continue
                seen.add(driver)
                if how[driver] in ("name", "fanout") and group[driver] in UNIT_NAMES:
                    votes[group[driver]] = votes.get(group[driver], 0) + 1
                elif through[driver] and group[driver] not in CLASS_NAMES:
                    pending += inputs[driver]
        group[number] = winner(votes)
        how[number] = "fanin" if group[number] else None

    # repair buffers inside a tree, cut off from every unit by the tree itself
    for number in range(count):
        if group[number] is not None or not through[number]:
            continue
        votes = {}
        seen = {number}
        pending = [number]
        while pending:
            cell = pending.pop()
            for net in inputs[cell] + outputs[cell]:
                for neighbour, _ in drivers[net] + loads[net]:
                    if neighbour is None or neighbour in seen:
                        continue
                    seen.add(neighbour)
                    if group[neighbour] in CLASS_NAMES:
                        votes[group[neighbour]] = votes.get(group[neighbour], 0) + 1
                    elif group[neighbour] is None and through[neighbour]:
                        pending.append(neighbour)
        group[number] = winner(votes, CLASS_NAMES)
        how[number] = "tree" if group[number] else None

    # named logic and ties, as the search alone would place them
    checked = [(netlist.components[number][0], group[number], forward[number]) for number in range(count)
               if how[number] == "name" and group[number] in UNIT_NAMES and through[number] and forward[number]]
    return group, how, port_unit, checked


def winner(votes, order=UNIT_NAMES):
    if not votes:
        return None
    best = max(votes.values())
    return next(label for label in order if votes.get(label) == best)


class Tally:
    def __init__(self):
        self.count = 0
        self.named = 0
        self.fanout = 0
        self.fanin = 0
        self.tree = 0
        self.registers = 0
        self.clock_gates = 0
        self.logic = 0
        self.layout = 0
        self.area = 0.0
        self.boxes = []
        self.centres = []

    def add(self, name, master, area, how=None, box=None):
        self.count += 1
        self.named += how == "name"
        self.fanout += how == "fanout"
        self.fanin += how == "fanin"
        self.tree += how == "tree"
        if REGISTER.match(master):
            self.registers += 1
        elif CLOCK_GATE.match(master):
            self.clock_gates += 1
        elif LAYOUT_ADDED.fullmatch(name) or CLASS_PATTERN.fullmatch(name):
            self.layout += 1
        else:
            self.logic += 1
        self.area += area
        if box is not None:
            self.boxes.append(box)
            self.centres.append(box.center())

    def merge(self, other):
        for field in ("count", "named", "fanout", "fanin", "tree", "registers", "clock_gates", "logic", "layout", "area"):
            setattr(self, field, getattr(self, field) + getattr(other, field))


def footprint(x, y, orient, size, units):
    width, height = round(size[0] * units), round(size[1] * units)
    if orient.lstrip("F") in ("E", "W"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def print_table(rows, placed):
    columns = [("cells", "count"), ("by name", "named"), ("by fanout", "fanout"), ("by fanin", "fanin"),
               ("in a tree", "tree"),
               ("registers", "registers"), ("clock gates", "clock_gates"), ("combinational", "logic")]
    if placed:
        columns.append(("layout buffers", "layout"))
    label_width = max(len(row[0]) for row in rows)
    print(f"{'unit or class':{label_width}}" + "".join(f"  {title:>{max(len(title), 6)}}" for title, _ in columns)
          + f"  {'area (um2)':>10}  {'macros':>6}")
    for label, tally, macros in rows:
        print(f"{label:{label_width}}"
              + "".join(f"  {getattr(tally, field):{max(len(title), 6)}d}" for title, field in columns)
              + f"  {tally.area:10.0f}  {macros:6d}")


def print_spread(groups, units):
    print("\nwhere each unit lies, cell centres in um (10th, 50th and 90th percentile)")
    width = max(len(unit) for unit in UNIT_NAMES + CLASS_NAMES)
    print(f"{'unit or class':{width}}  {'x 10%':>7}  {'x 50%':>7}  {'x 90%':>7}  {'y 10%':>7}  {'y 50%':>7}  {'y 90%':>7}")
    for label in UNIT_NAMES + CLASS_NAMES:
        centres = groups[label].centres
        if not centres:
            continue
        figures = []
        for axis in ("x", "y"):
            values = sorted(getattr(point, axis) / units for point in centres)
            figures += [values[min(len(values) - 1, int(share * len(values)))] for share in (0.1, 0.5, 0.9)]
        print(f"{label:{width}}" + "".join(f"  {figure:7.0f}" for figure in figures))


def add_layer(view, layout, number, name, colour, solid=True):
    index = layout.layer(number, 0, name)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
    return index


def draw(netlist, groups, macros, png_file, image_width, title):
    units = netlist.units
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", "0")
    view.create_layout(False)
    layout = view.cellview(0).layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell(netlist.design or "top")
    view.select_cell(top.cell_index(), 0)

    die_box = db.Box(*netlist.die)
    margin = 12
    pixel = die_box.width() / (image_width - 2 * margin)

    # classes under the units, so that a unit is never hidden
    layers = {}
    colours = [(label, colour) for label, _, colour in CLASSES] + [(unit, colour) for unit, _, colour in UNITS]
    for number, (label, colour) in enumerate(colours, start=1):
        layers[label] = add_layer(view, layout, number, label, colour)
        for box in groups[label].boxes:
            top.shapes(layers[label]).insert(box)

    outline = add_layer(view, layout, 50, "outline", 0x000000, solid=False)
    # a white frame hides the origin mark of each label
    label_layer = add_layer(view, layout, 51, "label", 0xFFFFFF)
    top.shapes(outline).insert(die_box)
    for name, box in macros:
        top.shapes(outline).insert(box)
        # the label font is about 8 pixels a character
        lines = [name]
        if len(name) * 8 * pixel > box.width():
            parts = name.split(".")
            lines = [part + "." for part in parts[:-1]] + parts[-1:]
        for row, string in enumerate(lines):
            offset = round(((len(lines) - 1) / 2 - row) * 12 * pixel)
            text = db.Text(string, db.Trans(box.center() + db.Vector(0, offset)))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(label_layer).insert(text)

    # legend, below the die
    entries = [(layers[unit], f"{unit} ({', '.join(prefixes)}): {groups[unit].count:,} cells")
               for unit, prefixes, _ in UNITS]
    entries += [(layers[label], f"{label}: {groups[label].count:,} cells") for label in CLASS_NAMES]
    entries.append((outline, f"SRAM macro, {len(macros)} placed"))
    rows = (len(entries) + 2) // 3
    column_width = die_box.width() // 3
    swatch = round(10 * pixel)
    for index, (layer, string) in enumerate(entries):
        x = die_box.left + (index // rows) * column_width
        y = die_box.bottom - round((24 + 18 * (index % rows)) * pixel)
        top.shapes(layer).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        text = db.Text(string, db.Trans(db.Point(x + round(16 * pixel), y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
    notes = LEGEND_RULE + ["Fill, decap and antenna cells are not drawn."]
    if title:
        notes.insert(0, title)
    for index, string in enumerate(notes):
        y = die_box.bottom - round((24 + 18 * (rows + index) + 6) * pixel)
        text = db.Text(string, db.Trans(db.Point(die_box.left, y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
    bottom = die_box.bottom - round((24 + 18 * (rows + len(notes) - 1) + 6) * pixel)

    # picture
    view.max_hier()
    frame = db.Box(die_box.left, bottom - round(16 * pixel), die_box.right, die_box.top)
    frame = frame.enlarged(round(margin * pixel))
    height = round(image_width * frame.height() / frame.width())
    view.save_image_with_options(png_file, image_width, height, 0, 1, 0,
                                 db.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu,
                                         frame.right * layout.dbu, frame.top * layout.dbu), False)


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", metavar="DEF", nargs="?", help="routed or placed DEF")
    parser.add_argument("png_file", metavar="PNG", nargs="?", help="picture to write (none without it)")
    parser.add_argument("--netlist", metavar="FILE.v",
                        help="read a structural Verilog netlist in place of a DEF (table only)")
    parser.add_argument("--top", help="module of the netlist (default: the last one)")
    parser.add_argument("--lef", action="append", help="LEF with the cell sizes (default: the kit's cells and SRAMs)")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--title", help="line under the legend, such as the build drawn")
    args = parser.parse_args()
    if bool(args.netlist) == bool(args.def_file) or (args.netlist and args.png_file):
        parser.error("give a DEF, with or without a PNG, or --netlist alone")

    masters = read_lefs(args.lef or default_lefs())
    netlist = read_verilog(args.netlist, args.top) if args.netlist else read_def(args.def_file)
    placed = not args.netlist

    missing = sorted({master for _, master, _ in netlist.components if master not in masters})
    if missing:
        sys.exit(f"no LEF for {len(missing)} masters: {', '.join(missing[:8])}")

    group, how, port_unit, checked = attribute(netlist, masters)

    # count and place
    groups = {label: Tally() for label in UNIT_NAMES + CLASS_NAMES + [NO_UNIT]}
    macro_count = {label: 0 for label in groups}
    macros = []
    macro_area = 0.0
    left_out = 0
    left_out_area = 0.0
    unplaced = 0
    for number, (name, master, place) in enumerate(netlist.components):
        info = masters[master]
        area = info.width * info.height
        box = footprint(*place, (info.width, info.height), netlist.units) if place else None
        unplaced += place is None
        if info.kind in LEFT_OUT:
            left_out += 1
            left_out_area += area
        elif info.kind == "BLOCK":
            macro_area += area
            macro_count[group[number] or NO_UNIT] += 1
            if box:
                macros.append((name, box))
        else:
            groups[group[number] or NO_UNIT].add(name, master, area, how[number], box)

    print(f"{args.netlist or args.def_file}: {netlist.design}, {len(netlist.components):,} components, "
          f"{len(netlist.nets):,} nets")
    print()
    print(RULE)
    print()

    everything = Tally()
    for label in groups:
        everything.merge(groups[label])
    attributed = Tally()
    for label in UNIT_NAMES:
        attributed.merge(groups[label])
    rows = [(label, groups[label], macro_count[label]) for label in UNIT_NAMES + CLASS_NAMES
            if label in UNIT_NAMES or groups[label].count]
    if groups[NO_UNIT].count or macro_count[NO_UNIT]:
        rows.append((NO_UNIT, groups[NO_UNIT], macro_count[NO_UNIT]))
    macro_total = sum(macro_count.values())
    rows += [("in a unit", attributed, sum(macro_count[label] for label in UNIT_NAMES)),
             ("total", everything, macro_total)]
    print_table(rows, placed)
    print(f"\n{macro_total} SRAM macros, {macro_area:,.0f} um2")
    if left_out:
        print(f"{left_out:,} fill, decap and antenna cells, {left_out_area:,.0f} um2, not drawn")

    if checked:
        other = [f"{name} to {found}" for name, named, found in checked if named != found]
        print(f"logic and tie cells with a unit in the name: the search alone gives {len(checked) - len(other)} "
              f"of {len(checked)} that unit" + (f", not {'; '.join(other[:6])}" if other else ""))
    ports = sorted(port for port, direction in netlist.ports.items() if direction == "OUTPUT")
    lost = [port for port in ports if not port_unit.get(port)]
    print(f"output ports with a unit: {len(ports) - len(lost)} of {len(ports)}"
          + (f" (none for {', '.join(lost[:6])})" if lost else ""))
    if placed:
        print_spread(groups, netlist.units)
        if unplaced:
            print(f"{unplaced} components unplaced, not drawn")

    # every component counted once, and every cell in a unit or class
    failures = []
    counted = everything.count + macro_total + left_out
    if counted != len(netlist.components):
        failures.append(f"{counted} components counted of {len(netlist.components)} read")
    if netlist.declared is not None and netlist.declared != len(netlist.components):
        failures.append(f"{len(netlist.components)} components read, {netlist.declared} declared")
    for label, tally, _ in rows:
        if tally.registers + tally.clock_gates + tally.logic + tally.layout != tally.count:
            failures.append(f"{label}: the kinds of cell do not add up to {tally.count}")
        if label in UNIT_NAMES + CLASS_NAMES and tally.named + tally.fanout + tally.fanin + tally.tree != tally.count:
            failures.append(f"{label}: the ways of attribution do not add up to {tally.count}")
    if groups[NO_UNIT].count or macro_count[NO_UNIT]:
        names = [netlist.components[number][0] for number in range(len(group))
                 if group[number] is None and masters[netlist.components[number][1]].kind not in LEFT_OUT]
        failures.append(f"{len(names)} cells in no unit or class, such as {', '.join(names[:6])}")
    if failures:
        print()
        for failure in failures:
            print(f"check failed: {failure}")
        sys.exit(1)
    print("\ncheck passed: every cell is in one unit or class, and the counts add up to the components read")

    if args.png_file:
        draw(netlist, groups, macros, args.png_file, args.width, args.title)


if __name__ == "__main__":
    main()
