#!/usr/bin/env python3
# Metal fill of a level for extraction

import argparse
import re
import sys
import time

import klayout.db as db

# Routing metals by GDS layer number, and the datatype of fill
METALS = {
    8: "Metal1",
    10: "Metal2",
    30: "Metal3",
    50: "Metal4",
    67: "Metal5",
    126: "TopMetal1",
    134: "TopMetal2",
}
FILL = 22


def report(text, start):
    print(f"fill_shapes: {text} ({time.time() - start:.0f} s)", flush=True)


def def_units(path):
    text = open(path).read(100000)
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found is None:
        sys.exit(f"fill_shapes: {path} gives no distance units")
    return int(found.group(1))


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill_shapes: {path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()


def raw_region(iterator):
    region = db.Region(iterator)
    region.merged_semantics = False
    return region


def partition_fill(args, start):
    # Fill of the partition's own layout, and the chip's fill that lies over
    # each instance, brought into the partition's coordinates. The instances
    # differ, so the fill over all four is taken together.
    layout, top = read_layout(args.gds)
    if top.name != args.partition:
        sys.exit(f"fill_shapes: the top cell of {args.gds} is {top.name}, not {args.partition}")
    instances = []
    if args.chip:
        chip, chip_top = read_layout(args.chip)
        instances = [inst for inst in chip_top.each_inst() if chip.cell(inst.cell_index).name == args.partition]
        if not instances:
            sys.exit(f"fill_shapes: {args.chip} places no {args.partition}")
        if abs(layout.dbu - chip.dbu) > 1e-12:
            sys.exit("fill_shapes: the two layouts have different database units")
        report(f"read {args.gds} and {args.chip}, {len(instances)} instances", start)
    else:
        report(f"read {args.gds}, the partition's own fill alone", start)
    outline = top.bbox()
    regions = {}
    own_regions = {}
    own_counts = {}
    for number, name in METALS.items():
        region = db.Region()
        region.merged_semantics = False
        index = layout.find_layer(number, FILL)
        if index is not None:
            region += raw_region(top.begin_shapes_rec(index))
        own = region.count()
        own_regions[name] = region.dup() & db.Region(outline)
        index = chip.find_layer(number, FILL) if instances else None
        if index is not None:
            for inst in instances:
                shapes = chip_top.begin_shapes_rec_touching(index, inst.bbox())
                shapes.unselect_cells(args.partition)
                over = raw_region(shapes) & db.Region(inst.bbox())
                region += over.transformed(inst.cplx_trans.inverted())
        report(f"{name}: {own} shapes of the partition, {region.count() - own} of the chip over its instances", start)
        regions[name] = region & db.Region(outline)
        own_counts[name] = own
    return layout, top, regions, own_counts, own_regions


def top_fill(args, start):
    # Fill of the whole chip, less what lies deeper inside a partition than
    # the extractor looks from a top wire
    layout, top = read_layout(args.gds)
    inner = db.Region()
    reach = int(round(args.reach / layout.dbu))
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name == args.partition:
            inner.insert(inst.bbox().enlarged(-reach, -reach))
    if inner.is_empty():
        sys.exit(f"fill_shapes: {args.gds} places no {args.partition}")
    report(f"read {args.gds}, {inner.count()} partitions", start)
    regions = {}
    for number, name in METALS.items():
        index = layout.find_layer(number, FILL)
        region = db.Region()
        if index is not None:
            region = raw_region(top.begin_shapes_rec(index))
        total = region.count()
        region = region.not_inside(inner)
        report(f"{name}: {total} shapes, {region.count()} of them outside the partitions or within "
               f"{args.reach:g} um of their edges", start)
        regions[name] = region
    return layout, top, regions, {name: region.count() for name, region in regions.items()}, None


def write_shapes(path, regions, layout, def_file):
    # Write every shape as rectangles in the DEF's units
    scale = 1.0 / (def_units(def_file) * layout.dbu)
    written = 0
    with open(path, "w") as handle:
        for name, region in regions.items():
            for polygon in region.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)
                for piece in pieces:
                    box = piece.bbox()
                    if piece.area() != box.area():
                        sys.exit(f"fill_shapes: a fill shape on {name} at {box} is not rectilinear")
                    handle.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                                 f"{round(box.right * scale)} {round(box.top * scale)}\n")
                    written += 1
    return written


def main():
    parser = argparse.ArgumentParser(description="write the metal fill of a level as rectangles for extraction")
    parser.add_argument("--gds", required=True, help="the level's filled layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF, for its units")
    parser.add_argument("--partition", required=True, help="cell name of the partition")
    parser.add_argument("--chip", help="the chip's filled layout, for a partition")
    parser.add_argument("--alone", action="store_true", help="a partition's own fill, without the chip's")
    parser.add_argument("--own-out", help="file for a partition's own fill alone, beside --out")
    parser.add_argument("--reach", type=float, default=20.0,
                        help="depth inside a partition, in um, beyond which the chip's fill is left out")
    parser.add_argument("--layer", action="append", required=True, help="metal that must hold fill")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    if args.chip or args.alone:
        layout, top, regions, judged, own_regions = partition_fill(args, start)
        kind = "of the partition's own"
    else:
        layout, top, regions, judged, own_regions = top_fill(args, start)
        kind = "near the top's wires"

    written = write_shapes(args.out, regions, layout, args.def_file)
    report(f"wrote {written} rectangles into {args.out}", start)
    if args.own_out:
        if own_regions is None:
            sys.exit("fill_shapes: --own-out needs a partition")
        written = write_shapes(args.own_out, own_regions, layout, args.def_file)
        report(f"wrote {written} rectangles of the partition's own fill into {args.own_out}", start)

    # Fail where a metal that must hold fill has none
    failed = 0
    for name in args.layer:
        count = judged.get(name, 0)
        area = regions[name].area() * layout.dbu ** 2 if name in regions else 0.0
        print(f"{'PASS' if count else 'FAIL'} {top.name} {name}: {count} fill shapes {kind}, "
              f"{area:.0f} um2 in all", flush=True)
        failed += count == 0
    if failed:
        sys.exit(f"fill_shapes: {failed} metals hold no fill in {args.gds}")


if __name__ == "__main__":
    main()
