#!/usr/bin/env python3
"""Hold the placed block and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SETUP = os.path.join(ROOT, "flow", "chiloe_fmx", "setup.tcl")
DESIGN = "chiloe_fmx"
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
GRID = 5

# instance, band, side and orientation of each macro, as the floorplan places it
MACROS = {
    "u_rx_a.u_codeword_buffer.u_mem": ("codeword", "west", "N"),
    "u_local_in.u_buffer.u_mem": ("codeword", "centre", "N"),
    "u_rx_b.u_codeword_buffer.u_mem": ("codeword", "east", "N"),
    "u_slot_table.u_table_a0.u_mem": ("slot", "west", "FS"),
    "u_slot_table.u_table_a1.u_mem": ("slot", "west", "FS"),
    "u_slot_table.u_table_b0.u_mem": ("slot", "east", "FS"),
    "u_slot_table.u_table_b1.u_mem": ("slot", "east", "FS"),
    "u_deskew.u_buffer_a1.u_mem": ("deskew", "west", "FS"),
    "u_deskew.u_buffer_a0.u_mem": ("deskew", "west", "N"),
    "u_deskew.u_buffer_b1.u_mem": ("deskew", "east", "FS"),
    "u_deskew.u_buffer_b0.u_mem": ("deskew", "east", "N"),
    "u_equalizer.u_bank_0.u_mem": ("equalizer", "west", "N"),
    "u_equalizer.u_bank_1.u_mem": ("equalizer", "west", "N"),
    "u_equalizer.u_bank_2.u_mem": ("equalizer", "east", "N"),
    "u_equalizer.u_bank_3.u_mem": ("equalizer", "east", "N"),
}
MIRRORS = [
    ("u_rx_a.u_codeword_buffer.u_mem", "u_rx_b.u_codeword_buffer.u_mem"),
    ("u_slot_table.u_table_a0.u_mem", "u_slot_table.u_table_b0.u_mem"),
    ("u_slot_table.u_table_a1.u_mem", "u_slot_table.u_table_b1.u_mem"),
    ("u_deskew.u_buffer_a0.u_mem", "u_deskew.u_buffer_b0.u_mem"),
    ("u_deskew.u_buffer_a1.u_mem", "u_deskew.u_buffer_b1.u_mem"),
    ("u_equalizer.u_bank_0.u_mem", "u_equalizer.u_bank_3.u_mem"),
    ("u_equalizer.u_bank_1.u_mem", "u_equalizer.u_bank_2.u_mem"),
]


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def number(settings, name):
    return float(settings[name])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.die = None
        self.read(path)

    def read(self, path):
        section = None
        statement = ""
        for line in open(path):
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    self.die = values[:4]
                elif text.startswith("ROW "):
                    words = text.split()
                    self.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                else:
                    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        if text.startswith(name + " "):
                            section = name
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            self.take(section, statement.strip())
            statement = ""

    def take(self, section, statement):
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            self.components[plain(words[1])] = (words[2], place, match.group(1) if match else "UNPLACED")
        elif section == "PINS":
            name = plain(words[1])
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            if layer and placed:
                self.pins[name] = (layer.group(1), int(placed.group(1)), int(placed.group(2)),
                                   use.group(1) if use else "SIGNAL")
        elif section == "NETS":
            name = plain(words[1])
            self.nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        elif section == "SPECIALNETS":
            self.special_layers.update(re.findall(r"\b(Metal\d|TopMetal\d)\b", statement))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default=os.path.join(ROOT, "build", DESIGN))
    parser.add_argument("--stage", default="place")
    arguments = parser.parse_args()

    settings = read_settings(SETUP)
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", cell + ".lef") for cell in settings["macro_cells"].split()]
    sizes = read_lef_sizes(lefs)
    design = Design(os.path.join(arguments.build, arguments.stage, DESIGN + ".def"))
    result = Checker()
    unit = 1000.0

    # outline
    core_x = min(row[0] for row in design.rows)
    core_y = min(row[1] for row in design.rows)
    core_right = max(row[0] + row[3] * row[4] for row in design.rows)
    site = round(number(settings, "site_width") * unit)
    row_height = round(number(settings, "row_height") * unit)
    core_top = max(row[1] for row in design.rows) + row_height
    core_width = (core_right - core_x) / unit
    core_height = (core_top - core_y) / unit
    aspect = core_width / core_height
    result.check(abs(aspect - number(settings, "aspect_ratio")) < 0.03,
                 f"core {core_width:.2f} x {core_height:.2f} um, long side south at {aspect:.3f} to 1")
    if settings["outline_frozen"] == "1":
        frozen = [float(value) for value in settings["frozen_core"].split()]
        result.check(abs(frozen[0] - core_width) < 0.01 and abs(frozen[1] - core_height) < 0.01,
                     "core equals the frozen outline")

    # utilization
    cell_area = 0.0
    macro_area = 0.0
    for master, place, status in design.components.values():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = number(settings, "utilization")
    result.check(target - 0.02 <= utilization <= target + 0.15,
                 f"utilization {100 * utilization:.1f}% of cells and macros over the core, planned "
                 f"{100 * target:.0f}% before scan, trees and repair")

    # macros
    halo = round(number(settings, "macro_halo") * unit)
    channel = round(number(settings, "channel_min") * unit)
    boxes = {}
    for name, (band, side, orient) in MACROS.items():
        if name not in design.components:
            result.check(False, f"macro {name} is in the design")
            continue
        master, place, status = design.components[name]
        width, height = (round(size * unit) for size in sizes[master])
        x, y, placed_orient = place
        boxes[name] = (x, y, x + width, y + height)
        on_grid = x % GRID == 0 and y % GRID == 0 and (x - core_x) % site == 0 and (y - core_y) % row_height == 0
        inside = x >= core_x and y >= core_y and x + width <= core_right and y + height <= core_top
        facing = "south" if placed_orient == "N" else "north"
        result.check(placed_orient == orient and on_grid and inside and status in ("FIXED", "FIRM"),
                     f"{name} {placed_orient} at ({x / unit:.2f}, {y / unit:.2f}), pins {facing}, on the site grid")
    names = sorted(boxes)
    narrowest = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first]
            b = boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            if narrowest is None or gap < narrowest[0]:
                narrowest = (gap, first, second)
    if narrowest:
        result.check(narrowest[0] >= channel,
                     f"narrowest channel {narrowest[0] / unit:.2f} um ({narrowest[1]}, {narrowest[2]})")
    for west, east in MIRRORS:
        if west in boxes and east in boxes:
            mirrored = (core_right - boxes[east][2]) - (boxes[west][0] - core_x)
            result.check(abs(mirrored) < site and boxes[west][1] == boxes[east][1],
                         f"{east} mirrors {west}")

    # keep-outs
    intruders = []
    for name, (master, place, status) in design.components.items():
        if master.startswith("RM_IHPSG13") or place is None:
            continue
        width, height = (round(size * unit) for size in sizes.get(master, (0, 0)))
        x, y, orient = place
        for macro, box in boxes.items():
            if x < box[2] + halo and x + width > box[0] - halo and y < box[3] + halo and y + height > box[1] - halo:
                intruders.append((name, macro))
    result.check(not intruders, f"no cell within the {halo / unit:g} um halo of a macro ({len(intruders)} found)")
    for name, macro in intruders[:5]:
        print(f"      {name} at {macro}")
    unplaced = [name for name, (master, place, status) in design.components.items() if place is None]
    result.check(not unplaced, f"every instance placed ({len(unplaced)} not)")

    # pins
    centre = (core_x + core_right) / 2
    die_right = design.die[2]
    die_top = design.die[3]

    def side_of(x, y):
        if y <= core_y:
            return "south"
        if y >= core_top:
            return "north"
        if x >= core_right:
            return "east"
        return "west"

    lowest_layer, top_layer = "Metal2", settings["top_signal_layer"]
    allowed = METALS[METALS.index(lowest_layer):METALS.index(top_layer) + 1]
    local_from = boxes["u_equalizer.u_bank_1.u_mem"][2]
    local_to = boxes["u_equalizer.u_bank_2.u_mem"][0]
    host_from = boxes["u_deskew.u_buffer_b1.u_mem"][3]
    host_to = boxes["u_deskew.u_buffer_b0.u_mem"][1]
    misplaced = []
    for name, (layer, x, y, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            if layer != "TopMetal1":
                misplaced.append(f"{name} on {layer}")
            continue
        side = side_of(x, y)
        if layer not in allowed:
            misplaced.append(f"{name} on {layer}")
        if name.startswith("ring_a_"):
            wanted = side == "south" and x < centre
        elif name.startswith("ring_b_"):
            wanted = side == "south" and x > centre
        elif name in ("clk_line", "rst_line_n"):
            wanted = side == "south" and abs(x - centre) < 100 * unit
        elif name.startswith("loc_"):
            wanted = side == "north" and local_from < x < local_to
        elif name.startswith(("apb_", "scan_")) or name in ("pclk", "presetn"):
            wanted = side == "east" and host_from < y < host_to
        else:
            wanted = False
        if not wanted:
            misplaced.append(f"{name} on the {side} edge at ({x / unit:.1f}, {y / unit:.1f})")
    result.check(not misplaced, f"{len(design.pins)} pins on their edges and layers ({len(misplaced)} not)")
    for text in misplaced[:8]:
        print(f"      {text}")

    # routing layers
    signal_top = settings["signal_layers"].split("-")[1]
    clock_top = settings["clock_layers"].split("-")[1]
    result.check(METALS.index(signal_top) <= METALS.index(top_layer) and
                 METALS.index(clock_top) <= METALS.index(top_layer),
                 f"signals route on {settings['signal_layers']}, clocks on {settings['clock_layers']}")
    result.check("TopMetal2" not in design.special_layers,
                 f"supply grid on {', '.join(sorted(design.special_layers))}, nothing on TopMetal2")

    # connectivity
    net_of = {}
    for net, members in design.nets.items():
        for member in members:
            net_of[member] = net
    master_of = {name: component[0] for name, component in design.components.items()}
    scan_cells = {name for name, master in master_of.items() if master.startswith("sg13g2_sdf")}
    flops = {name for name, master in master_of.items() if re.match(r"sg13g2_(s?)df", master)}

    def sinks(net, pin):
        return [inst for inst, term in design.nets.get(net, []) if term == pin and inst != "PIN"]

    def driver(net):
        for inst, term in design.nets.get(net, []):
            if term in ("Q", "X", "Y", "L_HI", "L_LO") and inst != "PIN":
                return inst
        return None

    def register_at_pin(pin, term):
        net = net_of.get(("PIN", pin))
        for step in range(2):
            if net is None:
                return None
            for inst, inst_term in design.nets[net]:
                if inst in flops and inst_term == term:
                    return inst
            buffers = [inst for inst, inst_term in design.nets[net]
                       if inst != "PIN" and master_of.get(inst, "").startswith("sg13g2_buf")]
            if not buffers:
                return None
            net = net_of.get((buffers[0], "X" if term == "D" else "A"))
        return None

    def centre_of(inst):
        master, place, status = design.components[inst]
        width, height = sizes[master]
        return place[0] + width * unit / 2, place[1] + height * unit / 2

    # port registers
    reach = number(settings, "port_register_reach") * unit
    farthest = (0.0, None)
    missing = []
    for name, (layer, x, y, use) in design.pins.items():
        match = re.match(r"ring_[ab]_(rx|tx)_data", name)
        if not match:
            continue
        register = register_at_pin(name, "D" if match.group(1) == "rx" else "Q")
        if register is None:
            missing.append(name)
            continue
        cx, cy = centre_of(register)
        distance = abs(cx - x) + abs(cy - y)
        if distance > farthest[0]:
            farthest = (distance, register)
    result.check(not missing and farthest[0] <= reach,
                 f"ring port registers within {reach / unit:g} um of their pins, farthest "
                 f"{farthest[0] / unit:.1f} um ({farthest[1]}), {len(missing)} pins without one")

    # sram read registers
    edge_reach = halo + 4 * row_height
    worst = (0.0, None)
    counted = 0
    for macro, box in boxes.items():
        orient = design.components[macro][1][2]
        edge = box[1] if orient == "N" else box[3]
        for (inst, term), net in net_of.items():
            if inst != macro or "_DOUT" not in term:
                continue
            for register in sinks(net, "D"):
                if register not in flops:
                    continue
                counted += 1
                cx, cy = centre_of(register)
                beside = cy < edge if orient == "N" else cy > edge
                distance = abs(cy - edge) if beside else float("inf")
                if distance > worst[0]:
                    worst = (distance, register)
    result.check(worst[0] <= edge_reach,
                 f"{counted} SRAM read registers at their macro's pin edge, farthest "
                 f"{worst[0] / unit:.1f} um ({worst[1]})")

    # scan chains
    chains = defaultdict(list)
    chain_file = os.path.join(arguments.build, "stitch", "scan_chains.tsv")
    for line in open(chain_file).readlines()[1:]:
        chain, scan_in, scan_out, position, inst, cell, clock = line.rstrip("\n").split("\t")
        chains[int(chain)].append((int(position), inst, cell, clock))
    count = int(number(settings, "scan_chain_count"))
    result.check(sorted(chains) == list(range(count)), f"{len(chains)} scan chains, {count} planned")
    lengths = [len(chains[index]) for index in sorted(chains)]
    result.check(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
                 f"chain lengths {min(lengths)} to {max(lengths)}")

    def source(net):
        # the net ahead of the buffers and inverter pairs that repair put into it
        inverted = False
        for step in range(64):
            feeder = driver(net)
            cell = master_of.get(feeder, "")
            if feeder is None or not cell.startswith(("sg13g2_buf", "sg13g2_inv")):
                break
            inverted ^= cell.startswith("sg13g2_inv")
            net = net_of.get((feeder, "A"))
        return net, inverted

    listed = set()
    broken = []
    for index in sorted(chains):
        cells = [entry[1] for entry in sorted(chains[index])]
        clocks = [entry[3] for entry in sorted(chains[index])]
        listed.update(cells)
        previous = net_of.get(("PIN", f"scan_in[{index}]"))
        for position, inst in enumerate(cells):
            term = "D" if master_of.get(inst, "") == settings["lockup_cell"] else "SCD"
            if source(net_of.get((inst, term))) != source(previous):
                broken.append(f"chain {index} at {inst}")
                break
            previous = net_of.get((inst, "Q"))
            if position > 0 and clocks[position] != clocks[position - 1] and \
                    master_of.get(cells[position - 1]) != settings["lockup_cell"] and \
                    master_of.get(inst) != settings["lockup_cell"]:
                broken.append(f"chain {index} changes clock at {inst} without a lockup latch")
            if re.search(r"(^|\.)stage1(\$|\[|$)", inst):
                following = cells[position + 1] if position + 1 < len(cells) else None
                if following is None or source(net_of.get((following, "D"))) != source(net_of.get((inst, "Q"))):
                    broken.append(f"chain {index}: synchronizer stage {inst} is not followed by its second stage")
        if source(net_of.get(("PIN", f"scan_out[{index}]"))) != source(previous):
            broken.append(f"chain {index} does not end on scan_out[{index}]")
    result.check(not broken, f"chains run from scan_in to scan_out through SCD, lockups between clocks, "
                             f"no chain ends on a synchronizer's first stage ({len(broken)} faults)")
    for text in broken[:8]:
        print(f"      {text}")
    # spare flops stay off the chains and the scan-enable tree, every input tied, until a revision takes them
    spares = {inst for inst in scan_cells if inst.startswith("spare_")}
    untied = sorted(inst for inst in spares
                    if any(not (net_of.get((inst, term)) or "").startswith("spare_") for term in ("D", "SCD", "SCE", "CLK", "RESET_B")))
    result.check(not untied and not spares & listed,
                 f"{len(spares)} spare flops off the chains with every input on a spare tie net "
                 f"({len(untied)} not tied, {len(spares & listed)} on a chain)")
    working = scan_cells - spares
    result.check(working <= listed and len(scan_cells) == len(flops),
                 f"{len(working)} scan flops of {len(flops) - len(spares)} registers, {len(working - listed)} off the chains")

    # scan enable tree, to the working flops and to the test enable of every clock gate
    fanout = int(number(settings, "tree_fanout"))
    # the spare clock gates are tied off and checked with the other spares
    gates = {name for name, master in master_of.items()
             if master.startswith("sg13g2_slgcp") and not name.startswith("spare_")}
    reached = set()
    widest = 0
    pending = [net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        members = [member for member in design.nets.get(net, []) if member[0] != "PIN"]
        loads = [member for member in members if member[1] in ("A", "SCE")]
        widest = max(widest, len(loads))
        for inst, term in loads:
            if term == "SCE":
                reached.add(inst)
            elif master_of.get(inst, "").startswith("sg13g2_buf"):
                pending.append(net_of.get((inst, "X")))
    stray = reached - working - gates
    result.check(reached == working | gates and widest <= fanout,
                 f"scan_en reaches {len(reached & working)} of {len(working)} scan flops and {len(reached & gates)} of "
                 f"{len(gates)} clock gates through buffers, {len(stray)} other loads, at most {widest} loads a net")

    # room for the revisions
    # Cells are binned by their centres, and the busiest bins of the merge and register-file region are held
    # below those of the rest of the core.
    deskew_west = boxes["u_deskew.u_buffer_a1.u_mem"]
    deskew_east = boxes["u_deskew.u_buffer_b1.u_mem"]
    region = (deskew_west[2] + halo, deskew_west[1], deskew_east[0] - halo, boxes["u_deskew.u_buffer_a0.u_mem"][3])
    bin_size = 40 * unit
    bins = defaultdict(float)
    for name, (master, place, status) in design.components.items():
        if master.startswith("RM_IHPSG13") or place is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        key = (int((place[0] + width * unit / 2) // bin_size), int((place[1] + height * unit / 2) // bin_size))
        bins[key] += width * height / (bin_size / unit) ** 2

    def busiest(values):
        values = sorted(values)
        return values[int(0.9 * (len(values) - 1))] if values else 0.0

    inside = []
    outside = []
    for (column, row), density in bins.items():
        x = (column + 0.5) * bin_size
        y = (row + 0.5) * bin_size
        if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
            inside.append(density)
        else:
            outside.append(density)
    region_density = busiest(inside)
    other_density = busiest(outside)
    result.check(region_density < other_density,
                 f"merge and register-file region packed to {100 * region_density:.0f}% in its busiest bins, "
                 f"the rest to {100 * other_density:.0f}%")

    print(f"figure utilization_pct {100 * utilization:.1f}")
    print(f"figure core_um {core_width:.2f} {core_height:.2f}")
    print(f"figure eco_region_density_pct {100 * region_density:.1f}")
    print(f"figure other_density_pct {100 * other_density:.1f}")
    print(f"{result.failures} of the checks failed" if result.failures else "all checks passed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
