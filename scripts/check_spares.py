#!/usr/bin/env python3
"""Check the placed spare-cell clusters of a DEF, or of a table written from one, against the spare plan."""

import argparse
import collections
import glob
import math
import os
import re
import sys

PREFIX = "sg13g2_"
TIE_CELL = "sg13g2_tielo"
TIE_PIN = "L_LO"
SPARE_NAME = re.compile(r"spare_(\d{2})_(\d{2})_(.+)_(\d+)$")
TIE_NET = re.compile(r"spare_(\d{2})_(\d{2})_tie_(\d+)$")
REGISTER = re.compile(r"sg13g2_s?df")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}
SKIPPED = {"VIAS", "PINS", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES",
           "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES", "SCANCHAINS"}
PLAN_FIELDS = {"lattice": 4, "general": 1, "dense": 5, "keepout": 1, "reach": 2, "cell": 4, "tie_loads": 1}
PLAN_REQUIRED = ("lattice", "general", "keepout", "reach", "cell", "tie_loads")
KINDS = ("general", "dense")


class Failure(Exception):
    pass


def open_text(path):
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}") from None
    if os.path.getsize(path) == 0:
        handle.close()
        raise Failure(f"{path} is empty")
    return handle


# plan

def read_plan(path):
    plan = {"dense": [], "cell": []}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key not in PLAN_FIELDS or len(words) != PLAN_FIELDS[key] + 1:
                raise Failure(f"{path}:{number}: unreadable line {line.strip()!r}")
            try:
                if key == "dense":
                    plan["dense"].append((words[1], *[float(word) for word in words[2:]]))
                elif key == "cell":
                    kind, row, cell, count = words[1], int(words[2]), words[3], int(words[4])
                    if kind not in KINDS or row < 0 or count < 1:
                        raise ValueError
                    if (kind, row, cell) in [entry[:3] for entry in plan["cell"]]:
                        raise Failure(f"{path}:{number}: {cell} is listed twice in row {row} of a {kind} cluster")
                    plan["cell"].append((kind, row, cell, count))
                elif key in plan:
                    raise Failure(f"{path}:{number}: a second {key} line")
                elif key in ("general", "tie_loads"):
                    plan[key] = int(words[1])
                    if plan[key] < 1:
                        raise ValueError
                elif key == "keepout":
                    plan[key] = float(words[1])
                else:
                    plan[key] = tuple(float(word) for word in words[1:])
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable line {line.strip()!r}") from None
    for key in PLAN_REQUIRED:
        if key not in plan or plan[key] == []:
            raise Failure(f"{path} has no {key} line")
    for kind in KINDS:
        cells = [cell for other, _, cell, _ in plan["cell"] if other == kind]
        if kind == "dense" and not plan["dense"]:
            continue
        if not cells:
            raise Failure(f"{path} gives the {kind} clusters no cells")
        if TIE_CELL not in cells:
            raise Failure(f"{path} gives the {kind} clusters no {TIE_CELL}")
    return plan


# library views

def lef_tokens(path):
    with open_text(path) as handle:
        for line in handle:
            yield from line.split("#", 1)[0].replace(";", " ; ").split()


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        tokens = list(lef_tokens(path))
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "PROPERTYDEFINITIONS":
                while index < len(tokens) and tokens[index:index + 2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
                index += 2
            elif word in ("MACRO", "SITE") and index + 1 < len(tokens):
                name = tokens[index + 1]
                index, block = lef_block(path, tokens, index + 2, name)
                if word == "SITE":
                    sites[name] = block["size"]
                else:
                    masters[name] = block
            else:
                index += 1
    return masters, sites


def lef_block(path, tokens, index, name):
    block = {"size": None, "class": None, "pins": {}}
    pin = None
    while index < len(tokens):
        word = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if word == "END" and pin is not None and following == pin:
            pin = None
            index += 2
        elif word == "END" and pin is None and following == name:
            if block["size"] is None:
                raise Failure(f"{path}: {name} has no SIZE")
            return index + 2, block
        elif word == "PIN" and pin is None and following is not None:
            pin = following
            block["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            index += 2
        elif word in ("DIRECTION", "USE") and pin is not None and following is not None:
            block["pins"][pin][word.lower()] = following
            index += 2
        elif word == "CLASS" and pin is None and following is not None and block["class"] is None:
            block["class"] = following
            index += 2
        elif word == "SIZE" and pin is None:
            try:
                width, height = float(tokens[index + 1]), float(tokens[index + 3])
            except (IndexError, ValueError):
                raise Failure(f"{path}: unreadable SIZE of {name}") from None
            block["size"] = (width, height)
            index += 4
        else:
            index += 1
    raise Failure(f"{path} ends inside {name}")


def default_lefs():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = os.environ.get("PDK_ROOT", "/opt/pdk")
    return ([os.path.join(flow, "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef")]
            + sorted(glob.glob(os.path.join(kit, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))))


# layout

def statements(lines, path, section, cut=False):
    """Statements of a DEF section as (line, tokens); with cut, a statement ends at its first option."""
    tokens = []
    start = None
    skipping = False
    for number, line in lines:
        if skipping:
            if ";" in line:
                yield start, tokens
                tokens, skipping = [], False
            continue
        words = line.split()
        if not tokens and words[:2] == ["END", section]:
            return
        depth = 0
        for index, word in enumerate(words):
            if not tokens:
                start = number
            if cut and word == "+" and depth == 0:
                if ";" in " ".join(words[index:]):
                    yield start, tokens
                    tokens = []
                else:
                    skipping = True
                break
            depth += (word == "(") - (word == ")")
            if word.endswith(";"):
                if word[:-1]:
                    tokens.append(word[:-1])
                yield start, tokens
                tokens = []
            else:
                tokens.append(word)
    raise Failure(f"{path} ends inside {section}")


def skip_section(lines, path, section):
    for _, line in lines:
        if line.split()[:2] == ["END", section]:
            return
    raise Failure(f"{path} ends inside {section}")


def read_component(path, number, tokens):
    try:
        if tokens[0] != "-":
            raise ValueError
        name, master = tokens[1], tokens[2]
        place = None
        for index, word in enumerate(tokens[3:], 3):
            if word in STATUSES and tokens[index - 1] == "+":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                    raise ValueError
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    except (IndexError, ValueError):
        raise Failure(f"{path}:{number}: unreadable component {' '.join(tokens[:12])}") from None
    return name, master, place


def read_net(path, number, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"{path}:{number}: unreadable net {' '.join(tokens[:12])}")
    pins = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "MUSTJOIN":
            index += 1
            continue
        try:
            close = tokens.index(")", index)
        except ValueError:
            close = -1
        if tokens[index] != "(" or close < index + 3:
            raise Failure(f"{path}:{number}: unreadable connection of net {tokens[1]}")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return tokens[1], pins


def read_blockage(path, number, tokens):
    """The box of a placement blockage, or None for a blockage of a layer."""
    if tokens[:1] != ["-"] or len(tokens) < 2:
        raise Failure(f"{path}:{number}: unreadable blockage {' '.join(tokens[:12])}")
    if tokens[1] != "PLACEMENT":
        return None
    if "POLYGON" in tokens or "RECT" not in tokens:
        raise Failure(f"{path}:{number}: a placement blockage that is not a rectangle")
    boxes = []
    for index, word in enumerate(tokens):
        if word != "RECT":
            continue
        try:
            if tokens[index + 1] != "(" or tokens[index + 4:index + 6] != [")", "("] or tokens[index + 8] != ")":
                raise ValueError
            x0, y0, x1, y1 = (int(tokens[index + offset]) for offset in (2, 3, 6, 7))
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: unreadable blockage {' '.join(tokens[:12])}") from None
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return boxes


def read_def(path, masters, sites, plan_cells):
    units = None
    rows = []
    components = []
    nets = {}
    blockages = []
    seen = set()
    finished = False
    with open_text(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "UNITS":
                try:
                    units = int(words[3])
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unreadable UNITS") from None
            elif key == "ROW":
                try:
                    site, x, y = words[2], int(words[3]), int(words[4])
                    across = int(words[7]) if words[6:7] == ["DO"] else 1
                    step = int(words[11]) if words[10:11] == ["STEP"] else 0
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: unreadable ROW") from None
                rows.append((site, x, y, across, step))
            elif key == "COMPONENTS":
                seen.add(key)
                for start, tokens in statements(lines, path, key):
                    components.append((start, *read_component(path, start, tokens)))
            elif key == "BLOCKAGES":
                for start, tokens in statements(lines, path, key):
                    blockages.extend(read_blockage(path, start, tokens) or [])
            elif key == "NETS":
                seen.add(key)
                for start, tokens in statements(lines, path, key, cut=True):
                    name, pins = read_net(path, start, tokens)
                    if name.startswith("spare_") or any(inst.startswith("spare_") for inst, _ in pins):
                        nets[name] = pins
            elif key in SKIPPED:
                skip_section(lines, path, key)
            elif words[:2] == ["END", "DESIGN"]:
                finished = True
                break
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise Failure(f"{path} has no {section} section")
    if not finished:
        raise Failure(f"{path} ends without END DESIGN")
    if units is None:
        raise Failure(f"{path} has no UNITS")
    if not rows:
        raise Failure(f"{path} has no ROW")

    # core box, row height and row segments from the rows
    heights = set()
    widths = set()
    segments = []
    for site, x, y, across, step in rows:
        if site not in sites:
            raise Failure(f"{path}: site {site} of the rows is in none of the LEFs")
        width, height = (round(size * units) for size in sites[site])
        heights.add(height)
        widths.add(width)
        segments.append((x, y, x + (across - 1) * step + width))
    if len(heights) != 1 or len(widths) != 1:
        raise Failure(f"{path}: rows of several sizes of site")
    design = {
        "units": units,
        "core": (min(row[0] for row in segments), min(row[1] for row in segments),
                 max(row[2] for row in segments), max(row[1] for row in segments) + min(heights)),
        "row_height": heights.pop(),
        "site_width": widths.pop(),
        "rows": sorted(set(segments), key=lambda row: (row[1], row[0])),
        "blockages": sorted(blockages),
        "macros": [],
        "masters": {},
        "spares": {},
        "nets": {},
        "registers": [],
    }

    def size(master, orient):
        width, height = (round(value * units) for value in masters[master]["size"])
        return (height, width) if orient in TURNED else (width, height)

    def signal_pins(master):
        return {pin: view["direction"] for pin, view in masters[master]["pins"].items()
                if view["use"] not in ("POWER", "GROUND")}

    unknown = sorted({master for _, _, master, _ in components if master not in masters})
    if unknown:
        raise Failure(f"{path}: no LEF holds {', '.join(unknown[:5])}" + (" and more" if len(unknown) > 5 else ""))
    for number, name, master, place in components:
        if name.startswith("spare_"):
            if place is None:
                raise Failure(f"{path}:{number}: spare {name} is not placed")
            if name in design["spares"]:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            design["spares"][name] = {"cell": master, "x": place[0], "y": place[1], "orient": place[2],
                                      "pins": dict.fromkeys(signal_pins(master))}
        elif masters[master]["class"] == "BLOCK":
            if place is None:
                raise Failure(f"{path}:{number}: macro {name} is not placed")
            width, height = size(master, place[2])
            design["macros"].append((name, master, place[0], place[1], place[0] + width, place[1] + height))
        elif REGISTER.match(master) and place is not None:
            design["registers"].append((name, place[0], place[1]))
    for cell in sorted({spare["cell"] for spare in design["spares"].values()} | set(plan_cells)):
        if cell in masters:
            width, height = size(cell, "N")
            design["masters"][cell] = {"width": width, "height": height, "pins": signal_pins(cell)}

    for net, pins in nets.items():
        foreign = []
        for inst, pin in pins:
            spare = design["spares"].get(inst)
            if spare is None:
                foreign.append(f"{inst}/{pin}")
            elif pin not in spare["pins"]:
                raise Failure(f"{path}: net {net} names pin {pin} of {inst}, which {spare['cell']} has not")
            elif spare["pins"][pin] is not None:
                raise Failure(f"{path}: {inst}/{pin} is on nets {spare['pins'][pin]} and {net}")
            else:
                spare["pins"][pin] = net
        design["nets"][net] = {"pins": len(pins), "foreign": foreign}
    return design


# table

def write_table(design, path, source):
    lines = [f"# written by scripts/check_spares.py from {source}",
             f"units\t{design['units']}",
             "core\t" + "\t".join(str(value) for value in design["core"]),
             f"row_height\t{design['row_height']}",
             f"site_width\t{design['site_width']}"]
    for row in design["rows"]:
        lines.append("row\t" + "\t".join(str(value) for value in row))
    for blockage in design["blockages"]:
        lines.append("blockage\t" + "\t".join(str(value) for value in blockage))
    for macro in sorted(design["macros"]):
        lines.append("macro\t" + "\t".join(str(value) for value in macro))
    for cell, master in sorted(design["masters"].items()):
        pins = "\t".join(f"{pin}:{direction}" for pin, direction in sorted(master["pins"].items()))
        lines.append(f"master\t{cell}\t{master['width']}\t{master['height']}" + (f"\t{pins}" if pins else ""))
    for name, spare in sorted(design["spares"].items()):
        pins = "\t".join(f"{pin}={net or '-'}" for pin, net in sorted(spare["pins"].items()))
        lines.append(f"spare\t{name}\t{spare['cell']}\t{spare['x']}\t{spare['y']}\t{spare['orient']}"
                     + (f"\t{pins}" if pins else ""))
    for net, entry in sorted(design["nets"].items()):
        lines.append("\t".join(["net", net, str(entry["pins"])] + entry["foreign"]))
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".partial", path)


def read_table(path):
    design = {"macros": [], "masters": {}, "spares": {}, "nets": {}, "rows": [], "blockages": []}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            key = fields[0]
            try:
                if key in ("units", "row_height", "site_width") and len(fields) == 2:
                    if key in design:
                        raise Failure(f"{path}:{number}: a second {key} line")
                    design[key] = int(fields[1])
                elif key == "core" and len(fields) == 5:
                    if key in design:
                        raise Failure(f"{path}:{number}: a second core line")
                    design["core"] = tuple(int(value) for value in fields[1:])
                elif key == "row" and len(fields) == 4:
                    design["rows"].append(tuple(int(value) for value in fields[1:]))
                elif key == "blockage" and len(fields) == 5:
                    design["blockages"].append(tuple(int(value) for value in fields[1:]))
                elif key == "macro" and len(fields) == 7:
                    design["macros"].append((fields[1], fields[2], *[int(value) for value in fields[3:]]))
                elif key == "master" and len(fields) >= 4:
                    pins = dict(field.split(":") for field in fields[4:])
                    if any(direction not in ("INPUT", "OUTPUT", "INOUT") for direction in pins.values()):
                        raise ValueError
                    design["masters"][fields[1]] = {"width": int(fields[2]), "height": int(fields[3]), "pins": pins}
                elif key == "spare" and len(fields) >= 6 and fields[5] in ORIENTS:
                    if fields[1] in design["spares"]:
                        raise Failure(f"{path}:{number}: {fields[1]} is listed twice")
                    pins = dict(field.split("=") for field in fields[6:])
                    pins = {pin: None if net == "-" else net for pin, net in pins.items()}
                    design["spares"][fields[1]] = {"cell": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                                   "orient": fields[5], "pins": pins, "line": number}
                elif key == "net" and len(fields) >= 3:
                    design["nets"][fields[1]] = {"pins": int(fields[2]), "foreign": fields[3:]}
                else:
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable line {line.strip()!r}") from None
    for key, line in (("units", "units"), ("core", "core"), ("row_height", "row_height"),
                      ("site_width", "site_width"), ("rows", "row")):
        if not design.get(key):
            raise Failure(f"{path} has no {line} line")
    for name, spare in design["spares"].items():
        master = design["masters"].get(spare["cell"])
        if master is None:
            raise Failure(f"{path}:{spare['line']}: {name} is a {spare['cell']}, which has no master line")
        if set(spare["pins"]) != set(master["pins"]):
            raise Failure(f"{path}:{spare['line']}: the pins of {name} are not those of {spare['cell']}")
    return design


# check

def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def nearest_legal_origin(design, x, y, width, height, obstacles):
    """The origin on the site grid nearest (x, y) at which a box stands on two rows clear of the obstacles, as
    flow/chiloe_fmx/spares.tcl finds it: ties go to the origin nearer in y, then the lower, then the left one."""
    site = design["site_width"]
    core_x0 = design["core"][0]
    segments = collections.defaultdict(list)
    for x0, bottom, x1 in design["rows"]:
        segments[bottom].append((x0, x1))
    best = None
    for bottom in sorted(segments):
        top = bottom + design["row_height"]
        if top not in segments:
            continue
        ranges = [(max(low[0], high[0]), min(low[1], high[1]) - width)
                  for low in segments[bottom] for high in segments[top]]
        ranges = [(start, end) for start, end in ranges if start <= end]
        for x0, y0, x1, y1 in obstacles:
            if y0 >= bottom + height or y1 <= bottom:
                continue
            kept = []
            for start, end in ranges:
                if end <= x0 - width or start >= x1:
                    kept.append((start, end))
                    continue
                if start <= x0 - width:
                    kept.append((start, x0 - width))
                if end >= x1:
                    kept.append((x1, end))
            ranges = kept
        for start, end in ranges:
            first = -((core_x0 - start) // site)
            last = (end - core_x0) // site
            if first > last:
                continue
            left = core_x0 + max(first, min(last, (x - core_x0) // site)) * site
            candidate = (abs(left - x) + abs(bottom - y), abs(bottom - y), bottom, left)
            if best is None or candidate < best:
                best = candidate
    return None if best is None else (best[3], best[2])


def on_grid(value, origin, step):
    return origin + math.floor((value - origin) / step + 0.5) * step


def check(plan, design):
    failures = []
    units = design["units"]

    def dbu(value):
        return round(value * units)

    core = design["core"]
    masters = design["masters"]

    unknown = sorted({entry[2] for entry in plan["cell"] if entry[2] not in masters})
    if unknown:
        raise Failure(f"the plan names {', '.join(unknown)}, which the layout's library does not hold")
    if not design["spares"]:
        raise Failure("the layout holds no spare cells")

    # cells and box of each kind
    wanted = {kind: collections.Counter() for kind in KINDS}
    sizes = {}
    for kind in KINDS:
        row_widths = collections.Counter()
        for other, row, cell, count in plan["cell"]:
            if other == kind:
                wanted[kind][cell] += count
                row_widths[row] += count * masters[cell]["width"]
        if row_widths:
            sizes[kind] = (max(row_widths.values()), (max(row_widths) + 1) * design["row_height"])

    # lattice points by kind; a point whose box, on the site grid, meets a macro's halo, a blockage or the core's
    # edge moves to the nearest legal origin
    pitch_x, pitch_y, offset_x, offset_y = plan["lattice"]
    grown = [(x0 - dbu(plan["keepout"]), y0 - dbu(plan["keepout"]), x1 + dbu(plan["keepout"]),
              y1 + dbu(plan["keepout"])) for _, _, x0, y0, x1, y1 in design["macros"]]
    obstacles = grown + list(design["blockages"])
    obstacle_names = [f"the halo of macro {macro[0]}" for macro in design["macros"]] + [
        f"the blockage at ({x0 / units:.2f}, {y0 / units:.2f}) um" for x0, y0, _, _ in design["blockages"]]
    points = {}
    kinds = {}
    moved = {}
    i = 0
    while core[0] + dbu(offset_x + i * pitch_x) < core[2]:
        j = 0
        while core[1] + dbu(offset_y + j * pitch_y) < core[3]:
            x, y = core[0] + dbu(offset_x + i * pitch_x), core[1] + dbu(offset_y + j * pitch_y)
            if any(dbu(x0) <= x <= dbu(x1) and dbu(y0) <= y <= dbu(y1) for _, x0, y0, x1, y1 in plan["dense"]):
                kinds[(i, j)] = "dense"
            elif i % plan["general"] == 0 and j % plan["general"] == 0:
                kinds[(i, j)] = "general"
            if (i, j) in kinds:
                points[(i, j)] = (x, y)
                width, height = sizes[kinds[(i, j)]]
                left = on_grid(x, core[0], design["site_width"])
                bottom = on_grid(y, core[1], design["row_height"])
                box = (left, bottom, left + width, bottom + height)
                if box[2] > core[2] or box[3] > core[3] or any(overlap(box, other) for other in obstacles):
                    moved[(i, j)] = nearest_legal_origin(design, left, bottom, width, height, obstacles)
            j += 1
        i += 1

    # clusters by name
    clusters = collections.defaultdict(dict)
    for name, spare in sorted(design["spares"].items()):
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"{name}: the name is not of the form spare_II_JJ_CELL_K")
            continue
        if spare["cell"] != PREFIX + match.group(3):
            failures.append(f"{name}: the name says {PREFIX + match.group(3)}, the instance is a {spare['cell']}")
        clusters[(int(match.group(1)), int(match.group(2)))][name] = spare

    def um(value):
        return f"{value / units:.2f}"

    def label(point):
        return f"cluster {point[0]:02d}_{point[1]:02d}"

    unplaceable = {point for point, origin in moved.items() if origin is None}
    for point in sorted(unplaceable):
        failures.append(f"{label(point)}: no legal origin on the rows for its {kinds[point]} cluster")
    for point in sorted(set(points) - set(clusters) - unplaceable):
        if point in moved:
            x, y = moved[point]
            failures.append(f"{label(point)}: {kinds[point]} cluster missing at its moved point ({um(x)}, {um(y)}) um")
        else:
            x, y = points[point]
            failures.append(f"{label(point)}: {kinds[point]} cluster missing at its point ({um(x)}, {um(y)}) um")
    for point in sorted(set(clusters) - set(points)):
        failures.append(f"{label(point)}: not a point of the plan, its {len(clusters[point])} cells are extra")

    # each cluster's cells and origin
    boxes = {}
    for point, cells in sorted(clusters.items()):
        kind = kinds.get(point)
        found = collections.Counter(spare["cell"] for spare in cells.values())
        others = [other for other in KINDS if other != kind and found == wanted[other]]
        if kind and others and found != wanted[kind]:
            failures.append(f"{label(point)}: holds a {others[0]} cluster, its point takes a {kind} one")
        elif kind:
            for cell in sorted(set(found) | set(wanted[kind])):
                if found[cell] != wanted[kind][cell]:
                    failures.append(f"{label(point)}: {found[cell]} {cell}, "
                                    f"the plan gives {wanted[kind][cell]} to a {kind} cluster")
        numbers = collections.defaultdict(set)
        for name in cells:
            match = SPARE_NAME.match(name)
            numbers[match.group(3)].add(int(match.group(4)))
        for cell, seen in sorted(numbers.items()):
            if seen != set(range(len(seen))):
                failures.append(f"{label(point)}: its {cell} cells are numbered {sorted(seen)}, not from 0 up")

        corners = []
        for spare in cells.values():
            master = masters[spare["cell"]]
            across, up = ((master["height"], master["width"]) if spare["orient"] in TURNED
                          else (master["width"], master["height"]))
            corners.append((spare["x"], spare["y"], spare["x"] + across, spare["y"] + up))
        box = (min(c[0] for c in corners), min(c[1] for c in corners),
               max(c[2] for c in corners), max(c[3] for c in corners))
        boxes[point] = box
        if kind is None:
            continue
        width, height = sizes[kind]
        if box[2] - box[0] > width or box[3] - box[1] > height:
            failures.append(f"{label(point)}: spreads over {um(box[2] - box[0])} by {um(box[3] - box[1])} um, "
                            f"more than the {um(width)} by {um(height)} um of a {kind} cluster")
        for other, name in zip(obstacles, obstacle_names):
            if overlap(box, other):
                failures.append(f"{label(point)}: overlaps {name}")
        if point in unplaceable:
            continue
        x, y = moved.get(point, points[point])
        if abs(box[0] - x) > dbu(plan["reach"][0]) or abs(box[1] - y) > dbu(plan["reach"][1]):
            failures.append(f"{label(point)}: origin ({um(box[0])}, {um(box[1])}) um is "
                            f"({um(box[0] - x)}, {um(box[1] - y)}) um from its {'moved ' if point in moved else ''}"
                            f"point, beyond the reach of ({plan['reach'][0]:.2f}, {plan['reach'][1]:.2f}) um")

    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    for index, (point, box) in enumerate(ordered):
        for other, other_box in ordered[index + 1:]:
            if other_box[0] >= box[2]:
                break
            if overlap(box, other_box):
                failures.append(f"{label(point)} and {label(other)} overlap")

    # ties
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for point, cells in sorted(clusters.items()):
        own = f"spare_{point[0]:02d}_{point[1]:02d}_"
        for name, spare in sorted(cells.items()):
            tie = spare["cell"] == TIE_CELL
            for pin, net in sorted(spare["pins"].items()):
                direction = masters[spare["cell"]]["pins"][pin]
                if tie and pin == TIE_PIN:
                    if net is not None:
                        drivers[net].append(f"{name}/{pin}")
                        number = SPARE_NAME.match(name).group(4)
                        if net != f"{own}tie_{number}":
                            failures.append(f"{name}/{pin}: drives {net}, not {own}tie_{number}")
                elif direction == "INPUT":
                    match = TIE_NET.match(net or "")
                    if net is None:
                        failures.append(f"{name}/{pin}: input not tied")
                    elif not match or not net.startswith(own):
                        failures.append(f"{name}/{pin}: input on {net}, not a tie net of its own cluster")
                    else:
                        loads[net].append(f"{name}/{pin}")
                        if f"{own}tielo_{match.group(3)}" not in cells:
                            failures.append(f"{name}/{pin}: input on {net}, whose tie cell "
                                            f"{own}tielo_{match.group(3)} is missing")
                elif net is not None:
                    kind = "output" if direction == "OUTPUT" else f"{direction.lower()} pin"
                    failures.append(f"{name}/{pin}: {kind} connected to {net}")
                    if TIE_NET.match(net):
                        drivers[net].append(f"{name}/{pin}")

    tie_nets = sorted(set(loads) | {net for net in design["nets"] if TIE_NET.match(net)})
    for net in tie_nets:
        entry = design["nets"].get(net, {"pins": len(loads[net]) + len(drivers[net]), "foreign": []})
        if entry["foreign"]:
            failures.append(f"{net}: also connects {', '.join(entry['foreign'][:5])}"
                            + (f" and {len(entry['foreign']) - 5} more" if len(entry["foreign"]) > 5 else ""))
        if len(drivers[net]) != 1:
            failures.append(f"{net}: driven by {', '.join(drivers[net]) or 'no tie cell'}")
        if len(loads[net]) > plan["tie_loads"]:
            failures.append(f"{net}: {len(loads[net])} input pins, more than {plan['tie_loads']}")

    # totals against the plan
    filled = collections.Counter(kinds[point] for point in clusters if point in points)
    expected = collections.Counter()
    for kind in KINDS:
        for cell, count in wanted[kind].items():
            expected[cell] += count * filled[kind]
    found = collections.Counter(spare["cell"] for cells in clusters.values() for spare in cells.values())
    for cell in sorted(set(found) | set(expected)):
        if found[cell] != expected[cell]:
            failures.append(f"{found[cell]} {cell} in all, the plan gives {expected[cell]} "
                            f"for {filled['general']} general and {filled['dense']} dense clusters")
    summary = {
        "general": filled["general"],
        "dense": filled["dense"],
        "extra": len(set(clusters) - set(points)),
        "cells": found,
        "points": len(points),
        "moved": len(moved),
        "boxes": boxes,
        "ties": len(tie_nets),
        "worst": max((len(loads[net]) for net in tie_nets), default=0),
    }
    return failures, summary


def coverage(plan, design, boxes):
    """Registers whose origin lies more than one lattice pitch in x or in y from every cluster's origin."""
    pitch_x, pitch_y = (round(value * design["units"]) for value in plan["lattice"][:2])
    origins = sorted((box[0], box[1]) for box in boxes.values())
    far = sum(1 for _, x, y in design["registers"]
              if not any(abs(x - origin_x) <= pitch_x and abs(y - origin_y) <= pitch_y for origin_x, origin_y in origins))
    return far, len(design["registers"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="spare plan, a TSV file")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="placed or routed DEF")
    source.add_argument("--table", help="table written earlier with --write")
    parser.add_argument("--lef", action="append", help="LEF with the sites, cells and macros of the DEF; "
                        "the platform's cells and the kit's SRAMs by default")
    parser.add_argument("--write", help="write what was read from the DEF to this table")
    parser.add_argument("--coverage", action="store_true",
                        help="also count the registers more than one lattice pitch from every cluster origin")
    args = parser.parse_args()
    if (args.write or args.coverage) and not args.def_file:
        parser.error("--write and --coverage need --def")

    subject = args.def_file or args.table
    try:
        plan = read_plan(args.plan)
        if args.def_file:
            masters, sites = read_lefs(args.lef or default_lefs())
            design = read_def(args.def_file, masters, sites, [entry[2] for entry in plan["cell"]])
            if args.write:
                write_table(design, args.write, args.def_file)
        else:
            design = read_table(args.table)
        failures, summary = check(plan, design)
    except Failure as failure:
        print(f"FAIL spare check of {subject} did not complete: {failure}")
        return 1

    for failure in failures:
        print(f"FAIL {failure}")
    if args.coverage:
        far, registers = coverage(plan, design, summary["boxes"])
        if not registers:
            print(f"FAIL spare check of {subject} did not complete: the layout holds no registers")
            return 1
        print(f"COVER {far} of {registers} registers ({100.0 * far / registers:.2f}%) lie more than "
              f"{plan['lattice'][0]:.2f} um in x or {plan['lattice'][1]:.2f} um in y from every cluster origin")
    cells = ", ".join(f"{count} {cell}" for cell, count in sorted(summary["cells"].items()))
    counts = (f"{summary['general']} general and {summary['dense']} dense clusters"
              + (f", {summary['extra']} extra," if summary["extra"] else "")
              + f" at {summary['points']} points of the plan, {summary['moved']} of them moved, "
              f"{sum(summary['cells'].values())} cells ({cells}), "
              f"{summary['ties']} tie nets with up to {summary['worst']} loads")
    if failures:
        print(f"FAIL spares of {subject}: {len(failures)} failures; {counts}")
        return 1
    print(f"PASS spares of {subject}: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
