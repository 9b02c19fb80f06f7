#!/usr/bin/env python3
"""Compare the block pins of two DEF files: name, direction, use, layers, shapes, positions and the order of the
pins along each edge of the die."""

import argparse
import gzip
import sys
from collections import defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}
PIN_OPTIONS = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
EDGES = ("south", "east", "north", "west")
LISTED = 40


class Failure(Exception):
    pass


def transform(orient, x, y):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x),
    }[orient]


class Reader:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][0] if index < len(self.tokens) else None

    def take(self, what="a token"):
        if self.position >= len(self.tokens):
            line = self.tokens[-1][1] if self.tokens else 0
            raise Failure(f"{self.path}:{line}: statement ends where {what} was due")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def expect(self, word):
        found = self.take(word)
        if found != word:
            self.fail(f"{word} expected, {found} found", back=1)

    def number(self, what="a number"):
        word = self.take(what)
        try:
            return int(word)
        except ValueError:
            self.fail(f"{what} expected, {word} found", back=1)

    def point(self):
        self.expect("(")
        x = self.number("a coordinate")
        y = self.number("a coordinate")
        self.expect(")")
        return x, y

    def fail(self, message, back=0):
        index = min(max(self.position - back, 0), len(self.tokens) - 1)
        line = self.tokens[index][1] if self.tokens else 0
        raise Failure(f"{self.path}:{line}: {message}")


# one pin

def new_port():
    return {"shapes": [], "status": None, "location": None, "orient": None}


def pin(path, tokens):
    reader = Reader(path, tokens)
    reader.expect("-")
    name = reader.take("a pin name")
    options = {"SPECIAL": False}
    ports = []
    port = None
    while reader.peek() is not None:
        reader.expect("+")
        keyword = reader.take("a pin option")
        if keyword in PIN_OPTIONS:
            options[keyword] = reader.take(f"the value of {keyword}")
        elif keyword == "SPECIAL":
            options["SPECIAL"] = True
        elif keyword == "PORT":
            port = new_port()
            ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = new_port()
                ports.append(port)
            layer = reader.take("a layer")
            extras = []
            while reader.peek() == "+" and reader.peek(1) in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                reader.take()
                extras.append(reader.take())
                extras.append(reader.take(f"the value of {extras[-1]}"))
            corners = []
            while reader.peek() == "(":
                corners.append(reader.point())
            if keyword == "LAYER" and len(corners) != 2:
                reader.fail(f"a LAYER shape of pin {name} needs two corners")
            if keyword == "POLYGON" and len(corners) < 3:
                reader.fail(f"a POLYGON of pin {name} needs three points or more")
            if keyword == "VIA" and len(corners) != 1:
                reader.fail(f"a VIA of pin {name} needs one point")
            port["shapes"].append((keyword.lower(), layer, tuple(extras), tuple(corners)))
        elif keyword in STATUSES:
            if port is None:
                port = new_port()
                ports.append(port)
            if port["status"] is not None:
                reader.fail(f"pin {name} is placed twice in one port", back=1)
            port["status"] = keyword
            port["location"] = reader.point()
            orient = reader.take("an orientation")
            if orient not in ORIENTS:
                reader.fail(f"unknown orientation {orient}", back=1)
            port["orient"] = orient
        elif keyword == "PROPERTY":
            while reader.peek() not in ("+", None):
                reader.take()
        else:
            reader.fail(f"unknown pin option {keyword}", back=1)
    if not ports:
        reader.fail(f"pin {name} has no port")
    for port in ports:
        if not port["shapes"]:
            reader.fail(f"a port of pin {name} has no shape")
        if port["status"] is None:
            reader.fail(f"a port of pin {name} is not placed")
    return name, options, ports


def placed_shapes(port):
    """The port's shapes in die coordinates, each as (layer, sorted corners)."""
    origin_x, origin_y = port["location"]
    shapes = []
    for kind, layer, _, corners in port["shapes"]:
        moved = [transform(port["orient"], x, y) for x, y in corners]
        moved = [(origin_x + x, origin_y + y) for x, y in moved]
        if kind == "layer":
            (x1, y1), (x2, y2) = moved
            moved = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
        shapes.append((layer, tuple(moved)))
    return shapes


# one DEF file

def statements(path, lines):
    current = []
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END":
            if current:
                raise Failure(f"{path}:{number}: END PINS inside an open statement")
            if words[1:] != ["PINS"]:
                raise Failure(f"{path}:{number}: unexpected {line.strip()!r}")
            return
        for word in words:
            if word.startswith("#"):
                break
            closed = word.endswith(";")
            word = word[:-1] if closed else word
            if word:
                current.append((word, number))
            if closed:
                yield current
                current = []
    raise Failure(f"{path}: the file ends inside PINS")


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    units = None
    die = None
    pins = {}
    read_pins = False
    finished = False
    try:
        with opener(path, "rt", encoding="latin-1") as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = words[3].rstrip(";")
                elif words[0] == "DIEAREA":
                    try:
                        values = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                    except ValueError:
                        raise Failure(f"{path}:{number}: unreadable DIEAREA") from None
                    if len(values) < 4 or len(values) % 2:
                        raise Failure(f"{path}:{number}: unreadable DIEAREA")
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    if read_pins:
                        raise Failure(f"{path}:{number}: a second PINS section")
                    read_pins = True
                    try:
                        announced = int(words[1])
                    except (IndexError, ValueError):
                        raise Failure(f"{path}:{number}: PINS without a count") from None
                    for tokens in statements(path, lines):
                        name, options, ports = pin(path, tokens)
                        if name in pins:
                            raise Failure(f"{path}:{tokens[0][1]}: pin {name} is listed twice")
                        pins[name] = (options, ports)
                    if len(pins) != announced:
                        raise Failure(f"{path}: PINS announces {announced} pins and holds {len(pins)}")
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}") from None
    except EOFError as error:
        raise Failure(f"{path} is cut short: {error}") from None

    if die is None:
        raise Failure(f"{path} has no DIEAREA")
    if not read_pins:
        raise Failure(f"{path} has no PINS section")
    if not pins:
        raise Failure(f"{path} has no pins")
    if not finished:
        raise Failure(f"{path} ends without END DESIGN")
    return units, die, pins


# edges and order

def edge_of(ports, die):
    """The die edge that the pin's first shape touches, or None for a pin inside the die (the supply straps)."""
    layer, corners = placed_shapes(ports[0])[0]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    touches = {"south": min(ys) <= die[1], "east": max(xs) >= die[2], "north": max(ys) >= die[3],
               "west": min(xs) <= die[0]}
    for edge in EDGES:
        if touches[edge]:
            return edge, (sum(xs) / len(xs), sum(ys) / len(ys))
    return None, None


def order(pins, die):
    """The pins along each edge, counterclockwise from the south-west corner."""
    along = defaultdict(list)
    for name, (_, ports) in pins.items():
        edge, centre = edge_of(ports, die)
        if edge is None:
            continue
        x, y = centre
        key = {"south": x, "east": y, "north": -x, "west": -y}[edge]
        along[edge].append((key, name))
    return {edge: [name for _, name in sorted(along[edge])] for edge in EDGES}


def describe(port):
    shapes = " ".join(f"{layer} " + " ".join(f"({x} {y})" for x, y in corners)
                      for layer, corners in placed_shapes(port))
    return f"{port['status']} ({port['location'][0]} {port['location'][1]}) {port['orient']}: {shapes}"


def compare(reference_path, current_path):
    reference_units, reference_die, reference = read_def(reference_path)
    current_units, current_die, current = read_def(current_path)
    problems = []
    if reference_units != current_units:
        problems.append(f"database units differ: {reference_units} in the reference, {current_units} now")
        return problems, None
    if reference_die != current_die:
        problems.append(f"die area differs: ({reference_die[0]} {reference_die[1]}) ({reference_die[2]} "
                        f"{reference_die[3]}) in the reference, ({current_die[0]} {current_die[1]}) "
                        f"({current_die[2]} {current_die[3]}) now")

    missing = sorted(set(reference) - set(current))
    added = sorted(set(current) - set(reference))
    for name in missing:
        problems.append(f"{name}: only in the reference")
    for name in added:
        problems.append(f"{name}: only in the current floorplan")

    for name in sorted(set(reference) & set(current)):
        (reference_options, reference_ports), (current_options, current_ports) = reference[name], current[name]
        for option in sorted(set(reference_options) | set(current_options)):
            before = reference_options.get(option)
            after = current_options.get(option)
            if before != after:
                problems.append(f"{name}: {option.lower()} {before} in the reference, {after} now")
        if len(reference_ports) != len(current_ports):
            problems.append(f"{name}: {len(reference_ports)} ports in the reference, {len(current_ports)} now")
            continue
        for index, (before, after) in enumerate(zip(reference_ports, current_ports)):
            label = name if len(reference_ports) == 1 else f"{name} port {index + 1}"
            before_layers = sorted(layer for _, layer, _, _ in before["shapes"])
            after_layers = sorted(layer for _, layer, _, _ in after["shapes"])
            if before_layers != after_layers:
                problems.append(f"{label}: layers {' '.join(before_layers)} in the reference, "
                                f"{' '.join(after_layers)} now")
            elif sorted(before["shapes"]) != sorted(after["shapes"]):
                problems.append(f"{label}: shape differs")
            if (before["location"], before["orient"]) != (after["location"], after["orient"]):
                problems.append(f"{label}: moved from ({before['location'][0]} {before['location'][1]}) "
                                f"{before['orient']} to ({after['location'][0]} {after['location'][1]}) "
                                f"{after['orient']}")
            elif sorted(placed_shapes(before)) != sorted(placed_shapes(after)):
                problems.append(f"{label}: reference {describe(before)}")
                problems.append(f"{label}: now {describe(after)}")

    reference_order = order(reference, reference_die)
    current_order = order(current, current_die)
    for edge in EDGES:
        before = [name for name in reference_order[edge] if name in current]
        after = [name for name in current_order[edge] if name in reference]
        if before == after:
            continue
        if sorted(before) != sorted(after):
            for name in sorted(set(before) - set(after)):
                problems.append(f"{edge} edge: {name} has left it")
            for name in sorted(set(after) - set(before)):
                problems.append(f"{edge} edge: {name} has joined it")
            continue
        for index, (was, now) in enumerate(zip(before, after)):
            if was != now:
                problems.append(f"{edge} edge: place {index + 1} holds {now}, {was} in the reference")
    return problems, current_order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose pins stand")
    parser.add_argument("current", help="DEF to check")
    args = parser.parse_args()

    try:
        problems, edges = compare(args.reference, args.current)
    except Failure as failure:
        print(f"FAIL pin comparison did not complete: {failure}")
        return 1

    if problems:
        print(f"FAIL the pins of {args.current} differ from {args.reference} ({len(problems)} differences)")
        for problem in problems[:LISTED]:
            print(problem)
        if len(problems) > LISTED:
            print(f"{len(problems) - LISTED} more")
        return 1

    counts = ", ".join(f"{len(edges[edge])} {edge}" for edge in EDGES)
    print(f"PASS the pins of {args.current} equal those of {args.reference}, in the same order ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
