#!/usr/bin/env python3
"""Toggle density and duty of every bit that a value-change dump holds below one scope, by its RTL name."""

import argparse
import sys

KEPT_TYPES = {"wire", "reg", "logic", "bit", "integer", "tri", "supply0", "supply1"}
UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
UNKNOWN = str.maketrans("xXzZ", "0000")


class Failure(Exception):
    pass


def bit_names(name, width, range_text):
    """The names of a variable's bits, from its left bit to its right."""
    if range_text is None:
        if width == 1:
            return [name]
        left, right = width - 1, 0
    else:
        inner = range_text.strip("[]")
        if ":" in inner:
            left, right = (int(part) for part in inner.split(":"))
        else:
            left = right = int(inner)
    step = -1 if left >= right else 1
    indices = list(range(left, right + step, step))
    if len(indices) != width:
        raise Failure(f"variable {name} {range_text} is declared {width} bits wide")
    return [f"{name}[{index}]" for index in indices]


def read_header(handle, scope):
    """The bits below scope, by identifier code, and the time unit in ns."""
    prefix = scope.split(".")
    stack = []
    names = {}
    unit = None
    words = []
    for line in handle:
        words.extend(line.split())
        if "$end" not in words:
            continue
        while "$end" in words:
            end = words.index("$end")
            statement, words = words[:end], words[end + 1:]
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "$scope":
                stack.append(statement[2])
            elif keyword == "$upscope":
                stack.pop()
            elif keyword == "$timescale":
                text = "".join(statement[1:])
                number = text.rstrip("munpfs")
                if text[len(number):] not in UNITS_NS:
                    raise Failure(f"unknown time scale {text}")
                unit = float(number) * UNITS_NS[text[len(number):]]
            elif keyword == "$var":
                kind, width, code, name = statement[1], int(statement[2]), statement[3], statement[4]
                if kind not in KEPT_TYPES or stack[:len(prefix)] != prefix:
                    continue
                path = ".".join(stack[len(prefix):] + [name])
                range_text = statement[5] if len(statement) > 5 else None
                names.setdefault(code, []).append(bit_names(path, width, range_text))
            elif keyword == "$enddefinitions":
                if unit is None:
                    raise Failure("the dump has no $timescale")
                return names, unit
    raise Failure("the dump ends inside its header")


def count(handle, names):
    """Transitions and time high of each bit, with the first and last time of the dump."""
    widths = {code: len(bits[0]) for code, bits in names.items()}
    values = {}
    toggles = {code: [0] * width for code, width in widths.items()}
    high = {code: [0] * width for code, width in widths.items()}
    rise = {code: [0] * width for code, width in widths.items()}
    start = None
    time = 0

    def change(code, text):
        width = widths[code]
        new = int(text.translate(UNKNOWN), 2) & ((1 << width) - 1)
        if code not in values:
            values[code] = new
            bits = rise[code]
            for position in range(width):
                bits[position] = time
            return
        diff = values[code] ^ new
        if not diff:
            return
        counts = toggles[code]
        highs = high[code]
        rises = rise[code]
        while diff:
            low = diff & -diff
            position = low.bit_length() - 1
            counts[position] += 1
            if new & low:
                rises[position] = time
            else:
                highs[position] += time - rises[position]
            diff ^= low
        values[code] = new

    for line in handle:
        first = line[:1]
        if first == "#":
            time = int(line[1:])
            if start is None:
                start = time
        elif first in "01xXzZ" and first:
            code = line[1:].strip()
            if code in widths:
                change(code, first)
        elif first in "bB":
            text, code = line[1:].split()
            if code in widths:
                change(code, text)
    if start is None or time <= start:
        raise Failure("the dump holds no time after its start")
    for code, value in values.items():
        for position in range(widths[code]):
            if value >> position & 1:
                high[code][position] += time - rise[code][position]
    return toggles, high, start, time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="value-change dump of the simulation")
    parser.add_argument("--scope", required=True, help="the design's instance in the dump, for example tb.dut")
    parser.add_argument("--out", required=True, help="table of bit, transitions per ns and duty")
    args = parser.parse_args()

    try:
        with open(args.dump, encoding="latin-1") as handle:
            names, unit = read_header(handle, args.scope)
            if not names:
                raise Failure(f"no variable below scope {args.scope}")
            toggles, high, start, end = count(handle, names)
    except OSError as error:
        print(f"vcd_activity: cannot read {args.dump}: {error}", file=sys.stderr)
        return 1
    except (Failure, ValueError, IndexError) as error:
        print(f"vcd_activity: {args.dump}: {error}", file=sys.stderr)
        return 1

    window = (end - start) * unit
    rows = 0
    with open(args.out, "w") as out:
        out.write(f"# {args.scope} from {start * unit:.1f} to {end * unit:.1f} ns\n")
        for code, variables in names.items():
            width = len(variables[0])
            for position in range(width):
                density = toggles[code][position] / window
                duty = high[code][position] * unit / window
                for bits in variables:
                    out.write(f"{bits[width - 1 - position]}\t{density:.6g}\t{duty:.6g}\n")
                    rows += 1
    print(f"vcd_activity: {rows} bits below {args.scope} over {window:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
