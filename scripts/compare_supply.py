#!/usr/bin/env python3
"""Compare the supply nets' special wiring of two DEF files, shape for shape, on every layer."""

import argparse
import gzip
import sys
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"VOLTAGE", "SOURCE", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD"}
KEYWORDS = NET_OPTIONS | WIRING | {"SHAPE", "STYLE", "MASK", "RECT", "POLYGON", "VIA", "DO", "BY", "STEP", "NEW",
                                   "FIXEDBUMP", "PROPERTY", "(", ")", "*", "-"}
LISTED = 40


class Failure(Exception):
    pass


# tokens and statements

def statements(path, lines, end_word):
    """Yield each statement of a section as a list of (token, line) up to its END line."""
    current = []
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END":
            if current:
                raise Failure(f"{path}:{number}: END {end_word} inside an open statement")
            if words[1:] != [end_word]:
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
    raise Failure(f"{path}: the file ends inside {end_word}")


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
            try:
                return float(word)
            except ValueError:
                self.fail(f"{what} expected, {word} found", back=1)

    def fail(self, message, back=0):
        index = min(max(self.position - back, 0), len(self.tokens) - 1)
        line = self.tokens[index][1] if self.tokens else 0
        raise Failure(f"{self.path}:{line}: {message}")


def point(reader, last):
    reader.expect("(")
    coordinates = []
    for axis in range(2):
        if reader.peek() == "*":
            reader.take()
            if last is None:
                reader.fail("a point repeats a coordinate of no earlier point")
            coordinates.append(last[axis])
        else:
            coordinates.append(reader.number("a coordinate"))
    extension = reader.number("an extension") if reader.peek() != ")" else None
    reader.expect(")")
    return (coordinates[0], coordinates[1], extension)


# special wiring of one net

def wiring(reader, shapes):
    """Read one ROUTED/FIXED/COVER/SHIELD block, its paths joined by NEW, and RECT, POLYGON and VIA items."""
    while True:
        layer = reader.take("a layer")
        width = reader.number("a wire width")
        attributes = {"SHAPE": None, "STYLE": None, "MASK": None}
        while reader.peek() == "+" and reader.peek(1) in attributes:
            reader.take()
            keyword = reader.take()
            attributes[keyword] = reader.take(f"the value of {keyword}")
        shape = attributes["SHAPE"]
        style = attributes["STYLE"]
        wire_mask = attributes["MASK"]

        last = None
        points = 0
        vias = 0
        mask = None
        while True:
            word = reader.peek()
            if word == "(":
                current = point(reader, last)
                if last is not None:
                    ends = tuple(sorted([last, current], key=lambda item: (item[0], item[1], item[2] or 0)))
                    shapes.append(("wire", layer, width, shape, style, wire_mask or mask, ends))
                last = current
                points += 1
                mask = None
            elif word == "MASK":
                reader.take()
                mask = reader.take("a mask number")
            elif word in (None, "+", "NEW"):
                break
            else:
                name = reader.take()
                if name in KEYWORDS or not name[0].isalpha() and name[0] != "_":
                    reader.fail(f"unexpected {name} in a {layer} path", back=1)
                if last is None:
                    reader.fail(f"via {name} before any point", back=1)
                orient = reader.take() if reader.peek() in ORIENTS else "N"
                array = None
                if reader.peek() == "DO":
                    reader.take()
                    columns = reader.number("a via count")
                    reader.expect("BY")
                    rows = reader.number("a via count")
                    reader.expect("STEP")
                    array = (columns, rows, reader.number("a step"), reader.number("a step"))
                shapes.append(("via", name, orient, last[0], last[1], shape, mask, array))
                vias += 1
                mask = None
        if points == 0:
            reader.fail(f"a {layer} path without points")
        if points == 1 and vias == 0:
            shapes.append(("wire", layer, width, shape, style, wire_mask, (last, last)))
        if reader.peek() != "NEW":
            return
        reader.take()


def special_net(path, tokens):
    reader = Reader(path, tokens)
    reader.expect("-")
    name = reader.take("a net name")
    shapes = []
    shape = None
    mask = None
    while reader.peek() == "(":
        reader.take()
        while reader.peek() not in (")", None):
            reader.take()
        reader.expect(")")
    while reader.peek() is not None:
        reader.expect("+")
        keyword = reader.take("a net option")
        if keyword in WIRING:
            if keyword == "SHIELD":
                reader.take("a shielded net")
            shape = None
            mask = None
            while reader.peek() == "+" and reader.peek(1) in ("SHAPE", "MASK"):
                reader.take()
                if reader.take() == "SHAPE":
                    shape = reader.take("a shape type")
                else:
                    mask = reader.take("a mask number")
            if reader.peek() == "+" and reader.peek(1) in ("RECT", "POLYGON", "VIA"):
                continue
            wiring(reader, shapes)
            continue
        if keyword in ("RECT", "POLYGON"):
            layer = reader.take("a layer")
            item_mask = mask
            if reader.peek() == "+" and reader.peek(1) == "MASK":
                reader.take()
                reader.take()
                item_mask = reader.take("a mask number")
            corners = []
            while reader.peek() == "(":
                corners.append(point(reader, corners[-1] if corners else None)[:2])
            if keyword == "RECT":
                if len(corners) != 2:
                    reader.fail("a RECT needs two corners")
                (x1, y1), (x2, y2) = corners
                corners = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
            elif len(corners) < 3:
                reader.fail("a POLYGON needs three points or more")
            shapes.append((keyword.lower(), layer, shape, item_mask, tuple(corners)))
        elif keyword == "VIA":
            via = reader.take("a via name")
            item_mask = mask
            if reader.peek() == "+" and reader.peek(1) == "MASK":
                reader.take()
                reader.take()
                item_mask = reader.take("a mask number")
            orient = reader.take() if reader.peek() in ORIENTS else "N"
            places = 0
            while reader.peek() == "(":
                x, y, _ = point(reader, None)
                shapes.append(("via", via, orient, x, y, shape, item_mask, None))
                places += 1
            if not places:
                reader.fail(f"VIA {via} without a point")
        elif keyword in NET_OPTIONS:
            reader.take(f"the value of {keyword}")
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while reader.peek() not in ("+", None):
                reader.take()
        else:
            reader.fail(f"unknown special net option {keyword}", back=1)
    return name, shapes


# one DEF file

def read_def(path, nets):
    opener = gzip.open if path.endswith(".gz") else open
    units = None
    vias = {}
    found = defaultdict(list)
    sections = set()
    regular = set()
    in_nets = False
    finished = False
    try:
        with opener(path, "rt", encoding="latin-1") as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if in_nets:
                    if words[0] == "-" and len(words) > 1 and words[1] in nets:
                        regular.add(words[1])
                    elif words[:2] == ["END", "NETS"]:
                        in_nets = False
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = words[3]
                elif words[0] == "NETS":
                    in_nets = True
                elif words[0] in ("VIAS", "SPECIALNETS"):
                    section = words[0]
                    if section in sections:
                        raise Failure(f"{path}:{number}: a second {section} section")
                    sections.add(section)
                    try:
                        announced = int(words[1])
                    except (IndexError, ValueError):
                        raise Failure(f"{path}:{number}: {section} without a count") from None
                    seen = 0
                    for tokens in statements(path, lines, section):
                        seen += 1
                        if tokens[0][0] != "-" or len(tokens) < 2:
                            raise Failure(f"{path}:{tokens[0][1]}: a statement of {section} must begin with '- name'")
                        if section == "VIAS":
                            vias[tokens[1][0]] = tuple(token for token, _ in tokens[2:])
                        else:
                            name, shapes = special_net(path, tokens)
                            if name in nets:
                                found[name].extend(shapes)
                    if seen != announced:
                        raise Failure(f"{path}: {section} announces {announced} statements and holds {seen}")
                elif words[:2] == ["END", "DESIGN"]:
                    finished = True
                    break
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}") from None
    except EOFError as error:
        raise Failure(f"{path} is cut short: {error}") from None

    if regular:
        raise Failure(f"{path} also lists {' '.join(sorted(regular))} in NETS, whose wiring this comparison does not read")
    if "SPECIALNETS" not in sections:
        raise Failure(f"{path} has no SPECIALNETS section")
    if not finished:
        raise Failure(f"{path} ends without END DESIGN")
    missing = [net for net in nets if net not in found]
    if missing:
        raise Failure(f"{path} has no special net {' '.join(missing)}")
    empty = [net for net in nets if not found[net]]
    if empty:
        raise Failure(f"{path}: special net {' '.join(empty)} has no shapes")
    return units, vias, found


# comparison

def via_layer(name, vias):
    words = vias.get(name)
    if not words:
        return name
    if "LAYERS" in words:
        index = words.index("LAYERS")
        return words[index + 2] if index + 3 < len(words) else name
    layers = [words[index + 1] for index, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")]
    ordered = list(dict.fromkeys(layers))
    return ordered[1] if len(ordered) == 3 else name


def layer_of(shape, vias):
    return via_layer(shape[1], vias) if shape[0] == "via" else shape[1]


def describe(shape):
    kind = shape[0]
    if kind == "wire":
        _, layer, width, shape_type, style, mask, (start, end) = shape
        text = f"wire {layer} width {width} {shape_type or ''} ({start[0]} {start[1]}) ({end[0]} {end[1]})"
        extras = [f"style {style}" if style else "", f"mask {mask}" if mask else "",
                  f"ext {start[2]} {end[2]}" if start[2] is not None or end[2] is not None else ""]
    elif kind == "via":
        _, name, orient, x, y, shape_type, mask, array = shape
        text = f"via {name} {orient} {shape_type or ''} ({x} {y})"
        extras = [f"mask {mask}" if mask else "", "do {} by {} step {} {}".format(*array) if array else ""]
    else:
        _, layer, shape_type, mask, corners = shape
        text = f"{kind} {layer} {shape_type or ''} " + " ".join(f"({x} {y})" for x, y in corners)
        extras = [f"mask {mask}" if mask else ""]
    return " ".join(" ".join([text] + [extra for extra in extras if extra]).split())


def compare(base_path, revision_path, nets):
    base_units, base_vias, base = read_def(base_path, nets)
    revision_units, revision_vias, revision = read_def(revision_path, nets)
    problems = []
    if base_units != revision_units:
        problems.append(f"database units differ: {base_units} in the base, {revision_units} in the revision")

    used = {shape[1] for net in nets for shape in base[net] + revision[net] if shape[0] == "via"}
    for name in sorted(used):
        if base_vias.get(name) != revision_vias.get(name):
            problems.append(f"via {name} is defined differently: base {' '.join(base_vias.get(name, ('(none)',)))}, "
                            f"revision {' '.join(revision_vias.get(name, ('(none)',)))}")

    counts = {}
    for net in nets:
        before = Counter(base[net])
        after = Counter(revision[net])
        for title, first, second in (("only in the base", before, after), ("only in the revision", after, before)):
            extra = first - second
            if not extra:
                continue
            per_layer = Counter()
            for shape, times in extra.items():
                per_layer[layer_of(shape, base_vias)] += times
            summary = ", ".join(f"{layer} {count}" for layer, count in sorted(per_layer.items()))
            problems.append(f"{net}: {sum(extra.values())} shapes {title} ({summary})")
            listed = sorted(extra.elements(), key=describe)
            for shape in listed[:LISTED]:
                problems.append(f"  {net} {title}: {describe(shape)}")
            if len(listed) > LISTED:
                problems.append(f"  {net} {title}: {len(listed) - LISTED} more")

        layers = defaultdict(lambda: [0, 0])
        for shape, times in after.items():
            layers[layer_of(shape, revision_vias)][1 if shape[0] == "via" else 0] += times
        counts[net] = layers
    return problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("revision", help="DEF of the revision")
    parser.add_argument("--net", action="append", help="supply net to compare; VDD and VSS unless given")
    args = parser.parse_args()
    nets = args.net or ["VDD", "VSS"]

    try:
        problems, counts = compare(args.base, args.revision, nets)
    except Failure as failure:
        print(f"FAIL supply comparison did not complete: {failure}")
        return 1

    if problems:
        print(f"FAIL the supply nets of {args.revision} differ from {args.base}")
        for problem in problems:
            print(problem)
        return 1

    print(f"PASS the supply nets {' '.join(nets)} of {args.revision} equal those of {args.base}")
    rows = [("net", "layer", "wires", "vias")]
    for net in nets:
        for layer, (wires, vias) in sorted(counts[net].items()):
            rows.append((net, layer, str(wires), str(vias)))
        rows.append((net, "all", str(sum(item[0] for item in counts[net].values())),
                     str(sum(item[1] for item in counts[net].values()))))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    for row in rows:
        print("  ".join(text.ljust(width) if column < 2 else text.rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
