#!/usr/bin/env python3
"""Base layers of two layouts, compared layer by layer.

A metal-only change may differ from its start in M1 and above only. The
layers below M1 are those the cells draw their devices with, and a change
on any of them would need a new base mask.
"""

import argparse
import sys

import klayout.db as db

# Layers drawn below M1 (GDS layer numbers, every datatype). M1 and up,
# the vias above V0, the boundary and text layers may differ.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active",
    12: "nselect", 13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 110: "SRAMVT",
}


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"base_layers: {path} has {len(tops)} top cells")
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--plant", action="store_true",
                        help="add one active shape to the changed layout before comparing, which must be found")
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, changed = layouts
    if start.dbu != changed.dbu:
        sys.exit("base_layers: the layouts' units differ")
    start_top = top_cell(start, args.start)
    changed_top = top_cell(changed, args.changed)

    if args.plant:
        box = changed_top.bbox()
        layer = changed.layer(11, 0)
        changed_top.shapes(layer).insert(db.Box(box.center().x, box.center().y, box.center().x + 100, box.center().y + 100))

    numbers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    differing = 0
    held = 0
    for number, datatype in sorted(numbers):
        if number not in BASE_LAYERS:
            continue
        held += 1
        regions = []
        for layout, top in ((start, start_top), (changed, changed_top)):
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = f"{number}/{datatype} {BASE_LAYERS[number]}"
        if count:
            differing += 1
            box = difference.bbox()
            print(f"DIFFERS {name}: {count} shapes, within ({box.left * start.dbu:.3f} {box.bottom * start.dbu:.3f}) "
                  f"({box.right * start.dbu:.3f} {box.top * start.dbu:.3f})")
        else:
            print(f"same    {name}")
    if held == 0:
        sys.exit("base_layers: neither layout has a base layer")
    others = sorted(f"{n}/{d}" for n, d in numbers if n not in BASE_LAYERS)
    print(f"not held (metal, vias from V1, boundary, text): {' '.join(others)}")
    if differing:
        print(f"BASE LAYERS DIFFER on {differing} of {held} layers")
        sys.exit(1)
    print(f"BASE LAYERS SAME on all {held} layers")


if __name__ == "__main__":
    main()
