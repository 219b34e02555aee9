#!/usr/bin/env python3
# Fill in the chip's keep-out

import argparse
import re
import sys

import klayout.db as db

# Layers that the kit's fill script fills, by GDS layer number
FILLED_LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL_DATATYPE = 22
# Drawn conductors by GDS layer and datatype (pins included), for --drawn
DRAWN_LAYERS = {
    "Activ": [(1, 0)],
    "GatPoly": [(5, 0)],
    "Cont": [(6, 0)],
    "Metal1": [(8, 0), (8, 2)],
    "Via1": [(19, 0)],
    "Metal2": [(10, 0), (10, 2)],
    "Via2": [(29, 0)],
    "Metal3": [(30, 0), (30, 2)],
    "Via3": [(49, 0)],
    "Metal4": [(50, 0), (50, 2)],
    "Via4": [(66, 0)],
    "Metal5": [(67, 0), (67, 2)],
    "TopVia1": [(125, 0)],
    "TopMetal1": [(126, 0), (126, 2)],
    "TopVia2": [(133, 0)],
    "TopMetal2": [(134, 0), (134, 2)],
}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def def_geometry(path):
    # Keep-out of the routed DEF, in database units of the DEF
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section is None:
        sys.exit(f"check_fill: {path} has no blockages")
    # The keep-out is the one rectangle that blocks routing on every layer
    by_rect = {}
    for layer, *rect in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        by_rect.setdefault(tuple(int(v) for v in rect), set()).add(layer)
    keepouts = [rect for rect, layers in by_rect.items() if set(ROUTING_LAYERS) <= layers]
    if len(keepouts) != 1:
        sys.exit(f"check_fill: {len(keepouts)} rectangles block every routing layer, expected one")
    return units, keepouts[0]


def to_box(layout, units, rect):
    scale = 1.0 / (units * layout.dbu)
    return db.Box(*[int(round(v * scale)) for v in rect])


def check(args):
    # Count fill shapes that reach into the keep-out
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    units, keepout = def_geometry(args.def_file)
    box = to_box(layout, units, keepout)
    print(f"check_fill: checking fill in {box} of {args.gds}")
    total = 0
    filled_layers = 0
    for name, number in FILLED_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            print(f"  {name:10s} no fill layer")
            continue
        if top.begin_shapes_rec(index).at_end():
            print(f"  {name:10s} no fill shapes")
            continue
        filled_layers += 1
        inside = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
        count = inside.count()
        total += count
        print(f"  {'FAIL' if count else 'ok':4s}  {name:10s} {count} fill shapes in the keep-out")
    if filled_layers == 0:
        print("check_fill: the layout holds no fill at all")
        return 1

    # Count drawn shapes, the grid's among them, that reach into the keep-out
    drawn = 0
    if args.drawn:
        print(f"check_fill: checking drawn shapes in {box}")
        for name, numbers in DRAWN_LAYERS.items():
            region = db.Region()
            for number, datatype in numbers:
                index = layout.find_layer(number, datatype)
                if index is not None:
                    region += db.Region(top.begin_shapes_rec_touching(index, box))
            count = (region & db.Region(box)).count()
            drawn += count
            print(f"  {'FAIL' if count else 'ok':4s}  {name:10s} {count} drawn shapes in the keep-out")
    if total or drawn:
        print(f"check_fill: {total} fill shapes" + (f" and {drawn} drawn shapes" if args.drawn else "") + " in the keep-out")
        return 1
    print("check_fill: no fill in the keep-out" + (" and nothing drawn there" if args.drawn else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="fail when fill lies in the chip's keep-out")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the keep-out's blockages")
    parser.add_argument("--drawn", action="store_true", help="also fail on drawn conductors in the keep-out, grid included")
    args = parser.parse_args()
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
