#!/usr/bin/env python3
# No-fill shapes over the chip's keep-out

import argparse
import re
import sys

import klayout.db as db

# Layers that the kit's fill script fills, by GDS layer number. Each honours
# its own no-fill datatype, and Activ and GatPoly ignore NoMetFiller.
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
NOFILL_DATATYPE = 23
SEAL_RING = (39, 0)
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def def_geometry(path):
    # Die area and keep-out of the routed DEF, in database units of the DEF
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section is None:
        sys.exit(f"nofill: {path} has no blockages")
    # The keep-out is the one rectangle that blocks routing on every layer
    by_rect = {}
    for layer, *rect in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        by_rect.setdefault(tuple(int(v) for v in rect), set()).add(layer)
    keepouts = [rect for rect, layers in by_rect.items() if set(ROUTING_LAYERS) <= layers]
    if len(keepouts) != 1:
        sys.exit(f"nofill: {len(keepouts)} rectangles block every routing layer, expected one")
    return units, die, keepouts[0]


def to_box(layout, units, rect):
    scale = 1.0 / (units * layout.dbu)
    return db.Box(*[int(round(v * scale)) for v in rect])


def draw(args):
    # Draw no-fill shapes over the keep-out on every filled layer
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    units, die, keepout = def_geometry(args.def_file)
    box = to_box(layout, units, keepout)

    # Check that the seal ring is centred on the die, since its script takes
    # the die's sides in an order of its own
    ring = db.Region(top.begin_shapes_rec(layout.layer(*SEAL_RING))).bbox()
    outline = to_box(layout, units, die)
    margins = [ring.left - outline.left, outline.right - ring.right, ring.bottom - outline.bottom, outline.top - ring.top]
    if ring.empty() or min(margins) < 0 or max(margins) - min(margins) > 1:
        sys.exit(f"nofill: the seal ring {ring} is not centred on the die {outline}")
    print(f"nofill: seal ring {ring.to_dtype(layout.dbu)}, {margins[0] * layout.dbu:.2f} um inside the die")

    for name, number in FILLED_LAYERS.items():
        top.shapes(layout.layer(number, NOFILL_DATATYPE)).insert(box)
    print(f"nofill: no-fill shapes over {box} on {len(FILLED_LAYERS)} layers")
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"nofill: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="draw no-fill shapes over the chip's keep-out")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the keep-out's blockages")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    draw(args)


if __name__ == "__main__":
    main()
