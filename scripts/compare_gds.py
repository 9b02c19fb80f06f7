#!/usr/bin/env python3
import argparse
import collections
import os
import sys

import klayout.db as db

LISTED = 5


class Failure(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"{path}: {error}")
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        raise Failure(f"{path}: {len(tops)} top cells, where one is expected")
    return layout


def flat_counts(layout):
    """Shapes and texts of each layer over the whole hierarchy, counted through each cell's placements."""
    placements = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for instance in cell.each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()
    shapes = collections.Counter()
    texts = collections.Counter()
    for index, times in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes[layer] += times * cell.shapes(layer).size()
            texts[layer] += times * sum(1 for _ in cell.shapes(layer).each(db.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, layer):
    found = db.Texts(layout.top_cell().begin_shapes_rec(layer))
    return collections.Counter((text.string, text.x, text.y) for text in found.each())


def region(layout, layer, store):
    if layer is None:
        return db.Region()
    return db.Region(layout.top_cell().begin_shapes_rec(layer), store)


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files on every layer")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--name", default="GDS")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    try:
        reference = read(args.reference)
        candidate = read(args.candidate)
    except Failure as error:
        print(f"{args.name}: FAIL, {error}")
        return 1

    print(f"{args.name}: {args.reference} against {args.candidate}")
    faults = []
    if reference.dbu != candidate.dbu:
        print(f"{args.name}: FAIL, database units {reference.dbu} and {candidate.dbu} um")
        return 1
    names = (reference.top_cell().name, candidate.top_cell().name)
    if names[0] != names[1]:
        faults.append(f"top cell {names[0]} against {names[1]}")

    layers = {}
    for side, layout in enumerate((reference, candidate)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # deep regions keep the cells' hierarchy, which makes the XOR several times faster than on the flat block
    store = db.DeepShapeStore()
    store.threads = args.threads
    counts = (flat_counts(reference), flat_counts(candidate))
    square = reference.dbu ** 2

    print(f"{'layer':>8} {'ref shapes':>11} {'cand shapes':>11} {'xor um2':>10} {'ref texts':>9} {'cand texts':>10} "
          f"{'xor texts':>9}")
    for key in sorted(layers):
        indexes = layers[key]
        label = f"{key[0]}/{key[1]}"
        shapes = [counts[side][0][index] if index is not None else 0 for side, index in enumerate(indexes)]
        labels = [counts[side][1][index] if index is not None else 0 for side, index in enumerate(indexes)]
        try:
            difference = region(reference, indexes[0], store) ^ region(candidate, indexes[1], store)
            found = [collections.Counter(), collections.Counter()]
            if any(labels):
                found = [flat_texts(layout, index) if index is not None else collections.Counter()
                         for layout, index in zip((reference, candidate), indexes)]
        except RuntimeError as error:
            print(f"{label:>8} read error: {error}")
            faults.append(f"layer {label} could not be read")
            continue
        misplaced = (found[0] - found[1]) + (found[1] - found[0])
        area = difference.area() * square
        print(f"{label:>8} {shapes[0] - labels[0]:>11} {shapes[1] - labels[1]:>11} {area:>10.3f} "
              f"{labels[0]:>9} {labels[1]:>10} {sum(misplaced.values()):>9}")
        if not difference.is_empty():
            box = difference.bbox().to_dtype(reference.dbu)
            faults.append(f"layer {label}: XOR of {area:.3f} um2 within {box}")
        for string, x, y in sorted(misplaced)[:LISTED]:
            side = "reference" if found[0][(string, x, y)] > found[1][(string, x, y)] else "candidate"
            faults.append(f"layer {label}: text {string!r} at ({x * reference.dbu:.3f}, {y * reference.dbu:.3f}) "
                          f"only in the {side}")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"{args.name}: FAIL, {len(faults)} differences on {len(layers)} layers")
        return 1
    print(f"{args.name}: PASS, {len(layers)} layers, XOR empty and texts equal on every one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
