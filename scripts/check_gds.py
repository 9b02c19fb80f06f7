#!/usr/bin/env python3
"""Hold the block's GDS to its layer plan: TopMetal2 belongs to the chip, so the block draws nothing on it."""
import sys

import klayout.db as db

TOP_METAL2 = 134


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_gds.py LAYOUT.gds")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()

    # every datatype of the layer, through the whole hierarchy
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL2:
            continue
        count = sum(1 for _ in top.begin_shapes_rec(index).each())
        if count:
            print(f"FAULT: {count} shapes on TopMetal2 ({info.layer}/{info.datatype})")
        shapes += count

    if shapes:
        return 1
    print(f"{top.name}: no TopMetal2 shape, so the kit's TM2.bR spacing rule has nothing to judge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
