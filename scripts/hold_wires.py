#!/usr/bin/env python3
"""Hold the wiring of a routed DEF while some of its nets are routed again.

hold: every routed net that is not named in the list moves to SPECIALNETS, its wires written as special wires
of the same shapes, so that the router sees them as fixed metal and routes only the listed nets.
splice: the listed nets' wiring of the routed held DEF goes into the DEF that was held, in place of theirs.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


class DefError(Exception):
    pass


def sections(text, name):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        raise DefError(f"the DEF has no {name} section")
    return found


def entries(body):
    """Each net of a NETS or SPECIALNETS body, as (name, text)."""
    result = []
    for entry in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
        name = entry.split()[1]
        result.append((name, entry))
    return result


def special_wiring(entry, widths):
    """The routing of a regular net as special wires: each segment with its layer's width and the half-width
    extension that regular wires take by default, each via on its own, each patch as a short wire."""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return None
    routing = routing.rstrip().rstrip(";")
    # net attributes after the routing, such as + USE
    attributes = ""
    found = re.search(r"\n\s*\+ (?!ROUTED)", routing)
    if found:
        attributes = routing[found.start():]
        routing = routing[:found.start()]
    lines = []
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        rest = re.sub(r"\bTAPER\b|\bTAPERRULE\s+\S+|\bSTYLE\s+\d+", " ", rest)
        if layer not in widths:
            raise DefError(f"no width for layer {layer}")
        width = widths[layer]
        half = width // 2
        rect = None
        if "RECT" in rest:
            rest, rect = rest.split("RECT", 1)
        points = []
        x = y = None
        for px, py, extension in POINT.findall(rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y, int(extension) if extension else half))
        tail = [word for word in POINT.sub(" ", rest).split() if word not in ("MASK",) and not word.isdigit()]
        if rect:
            values = [int(value) for value in re.findall(r"-?\d+", rect)]
            if len(values) != 4 or not points:
                raise DefError(f"unreadable patch in {entry.split()[1]}: {segment.strip()}")
            x0, y0 = points[0][0] + values[0], points[0][1] + values[1]
            x1, y1 = points[0][0] + values[2], points[0][1] + values[3]
            # as a wire along the longer side, rounded outwards
            if x1 - x0 >= y1 - y0:
                patch_width = y1 - y0 + ((y1 - y0) % 2)
                middle = (y0 + y1) // 2
                lines.append(f"{layer} {patch_width} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
            else:
                patch_width = x1 - x0 + ((x1 - x0) % 2)
                middle = (x0 + x1) // 2
                lines.append(f"{layer} {patch_width} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
            continue
        if len(tail) > 1:
            raise DefError(f"unreadable segment in {entry.split()[1]}: {segment.strip()}")
        if len(points) >= 2:
            text = " ".join(f"( {px} {py} {extension} )" for px, py, extension in points)
            lines.append(f"{layer} {width} {text}")
        if tail:
            px, py, _ = points[-1]
            lines.append(f"{layer} {width} ( {px} {py} ) {tail[0]}")
        elif len(points) == 1:
            raise DefError(f"a point with neither wire nor via in {entry.split()[1]}: {segment.strip()}")
    use = re.search(r"\+ USE (\S+)", head + attributes)
    connections = re.sub(r"\+ (NONDEFAULTRULE|SOURCE|USE|WEIGHT)\s+\S+", "", head).rstrip()
    body = "\n      NEW ".join(lines)
    return f"{connections}\n      + ROUTED {body}" + (f"\n      + USE {use.group(1)}" if use else "") + " ;"


def unrouted(entry):
    """A net's entry without its wiring."""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return entry
    found = re.search(r"\n\s*\+ (?!ROUTED)", routing)
    attributes = routing[found.start():].rstrip().rstrip(";") if found else ""
    return head.rstrip() + attributes + " ;"


def lef_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def crosses(entry, boxes, layers=("Metal1", "Metal2", "Via1")):
    """Whether the net's wiring on the lower layers comes near any of the boxes."""
    routing = entry.partition("+ ROUTED")[2]
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split(None, 1)
        if len(words) < 2:
            continue
        vias = re.findall(r"\)\s+(Via1\S*)", words[1])
        if words[0] not in layers and not vias:
            continue
        points = []
        x = y = None
        for px, py, _ in POINT.findall(words[1].split("RECT")[0]):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if not points:
            continue
        # wires by their half width, vias by their landing
        reach = 250 if vias else 100
        x0 = min(px for px, _ in points) - reach
        x1 = max(px for px, _ in points) + reach
        y0 = min(py for _, py in points) - reach
        y1 = max(py for _, py in points) + reach
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                return True
    return False


def hold(args):
    text = open(args.def_file).read()
    changed = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    boxes = []
    if args.free:
        boxes = [tuple(int(value) for value in line.split()) for line in open(args.free) if line.strip()]
    widths = lef_widths(args.lef)
    nets = sections(text, "NETS")
    specials = sections(text, "SPECIALNETS")
    kept = []
    held = []
    freed = []
    for name, entry in entries(nets.group(2)):
        if name not in changed and boxes and "+ ROUTED" in entry and crosses(entry, boxes):
            freed.append(name)
            changed.add(name)
        if name in changed:
            kept.append(unrouted(entry))
        elif "+ ROUTED" not in entry:
            kept.append(entry)
        else:
            held.append(special_wiring(entry, widths))
    special_entries = [entry for _, entry in entries(specials.group(2))] + held
    nets_text = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\nEND NETS\n"
    specials_text = f"SPECIALNETS {len(special_entries)} ;\n" + "\n".join(special_entries) + "\nEND SPECIALNETS\n"
    text = text[:nets.start()] + nets_text + text[nets.end():]
    specials = sections(text, "SPECIALNETS")
    text = text[:specials.start()] + specials_text + text[specials.end():]
    open(args.out, "w").write(text)
    with open(args.changed_out, "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(changed)))
    print(f"hold_wires: {len(held)} nets held as special wires, {len(kept)} left to route, "
          f"{len(freed)} of them because they pass over the changed cells' pins")


def splice(args):
    text = open(args.def_file).read()
    routed = open(args.routed).read()
    changed = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
    new = {name: entry for name, entry in entries(sections(routed, "NETS").group(2)) if name in changed}
    missing = sorted(changed - set(new))
    if missing:
        raise DefError(f"the routed DEF lacks {len(missing)} of the nets, {missing[0]} first")
    nets = sections(text, "NETS")
    merged = []
    spliced = 0
    for name, entry in entries(nets.group(2)):
        if name in new:
            entry = new[name]
            spliced += 1
        merged.append(entry)
    if spliced != len(changed):
        raise DefError(f"{len(changed) - spliced} of the nets are not in {args.def_file}")
    text = text[:nets.start()] + f"NETS {len(merged)} ;\n" + "\n".join(merged) + "\nEND NETS\n" + text[nets.end():]
    open(args.out, "w").write(text)
    print(f"hold_wires: {spliced} nets spliced")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("def_file")
    hold_parser.add_argument("--nets", required=True, help="the nets to route again, one a line")
    hold_parser.add_argument("--lef", action="append", required=True)
    hold_parser.add_argument("--free", help="boxes round the changed cells' pins, which the held wires must leave free")
    hold_parser.add_argument("--changed-out", required=True, help="the nets to route, those freed included")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("def_file")
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        hold(args) if args.command == "hold" else splice(args)
    except (DefError, OSError) as error:
        print(f"hold_wires: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
