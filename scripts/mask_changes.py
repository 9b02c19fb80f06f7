#!/usr/bin/env python3
"""Which masks a revision changes against the base: the cells of both DEFs, and the wiring and vias of every net
on each routing and cut layer, with the nets whose wiring changed."""
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class DefError(Exception):
    pass


def via_layers(text):
    """Cut and metal layers of each via that the DEF defines, and of the kit's fixed vias by name."""
    layers = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for name, names in re.findall(r"-\s+(\S+)\s.*?\+ LAYERS (\S+ \S+ \S+)", vias.group(1)):
            layers[name] = names.split()
    return layers


def fixed_via(name):
    found = re.match(r"(Via|TopVia)(\d)", name)
    if not found:
        raise DefError(f"via {name} is neither defined in the DEF nor named after its cut layer")
    kind, number = found.group(1), int(found.group(2))
    if kind == "Via":
        return [f"Metal{number}", f"Via{number}", f"Metal{number + 1}"]
    return ["Metal5" if number == 1 else "TopMetal1", f"TopVia{number}", f"TopMetal{number}"]


def wiring(statement, vias):
    """Shapes of one net's routing, by layer."""
    shapes = collections.defaultdict(set)
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
        words = part.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        rect = ""
        if "RECT" in rest:
            rest, rect = rest.split("RECT", 1)
        points = []
        x = y = None
        for px, py in POINT.findall(rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        tail = POINT.sub(" ", rest).split()
        if rect:
            shapes[layer].add(("rect", points[0], " ".join(rect.split())))
        elif len(points) >= 2:
            shapes[layer].add(("wire", tuple(sorted(points)), tuple(word for word in tail if word.isdigit())))
        for word in tail:
            if word.isdigit() or word in ("+", ";", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "MASK", "SHAPE",
                                          "RECT") or word.startswith("RECT"):
                continue
            if word in ("STRIPE", "FOLLOWPIN", "RING", "BLOCKWIRE", "COREWIRE", "PADRING", "IOWIRE", "FILLWIRE"):
                continue
            layers = vias.get(word) or fixed_via(word)
            for via_layer in layers:
                shapes[via_layer].add(("via", points[-1], word))
    return shapes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    vias = via_layers(text)
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path} has no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            components[words[1]] = " ".join(words[2:])
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not section:
            raise DefError(f"{path} has no {name}")
        for entry in re.split(r";\s*\n", section.group(1)):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if found:
                nets[(name, found.group(1))] = wiring(entry, vias)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--nets", help="write the rerouted nets to this file")
    parser.add_argument("--start-name", default="the base", help="what the first DEF is, for the report")
    args = parser.parse_args()
    try:
        base_cells, base_nets = read_def(args.base)
        cells, nets = read_def(args.revision)
    except DefError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    moved = [name for name in base_cells if name in cells and cells[name] != base_cells[name]]
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    print(f"cells: {len(base_cells)} in {args.start_name}, {len(added)} added, {len(removed)} removed, "
          f"{len(moved)} moved or changed")

    changed_layers = collections.Counter()
    layers = set()
    rerouted = []
    for key in sorted(set(base_nets) | set(nets)):
        before = base_nets.get(key, {})
        after = nets.get(key, {})
        net_layers = [layer for layer in set(before) | set(after) if before.get(layer) != after.get(layer)]
        layers.update(before)
        layers.update(after)
        if net_layers:
            rerouted.append((key, sorted(net_layers)))
            changed_layers.update(net_layers)
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
             "TopMetal1", "TopVia2", "TopMetal2"]
    for layer in sorted(layers | set(order), key=lambda name: order.index(name) if name in order else 99):
        state = f"changed on {changed_layers[layer]} nets" if changed_layers[layer] else "unchanged"
        print(f"layer {layer}: {state}")
    special = sum(1 for (kind, _), _ in rerouted if kind == "SPECIALNETS")
    print(f"nets rerouted: {len(rerouted)} ({special} supply)")
    if args.nets:
        with open(args.nets, "w") as out:
            out.write(f"# written by scripts/mask_changes.py from {args.base} and {args.revision}\n")
            for (kind, name), net_layers in rerouted:
                out.write(f"{name}\t{' '.join(net_layers)}\n")


if __name__ == "__main__":
    main()
