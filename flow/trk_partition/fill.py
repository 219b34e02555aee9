#!/usr/bin/env python3
# Fill of the partition

import argparse
import math
import multiprocessing
import os
import re
import sys
import tempfile
import time

import klayout.db as db

TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
FILL, NOFILL, SLIT = 22, 23, 24
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Metals, in um: GDS layer, preferred direction, fill style, fill width
# and greatest length, space between fill shapes, space to every other shape
# of the layer, space to TRANS, and space to the partition's edge, and
# whether the layer stays out of the SRAMs.
# Strips run along the routing direction, because the gaps between parallel
# wires are long and narrow. Metal2 and Metal3 carry the most wire and are
# filled with the free area itself, cut into squares, since strips leave
# them at about 35%, on the kit's global minimum. The edge space keeps the
# fill clear of the top's wires and fill beside the outline. Metal1 to
# Metal4 stay out of the SRAMs, which draw those layers across their whole
# area. No fill goes on TopMetal2, which the top's straps cross.
METALS = [
    ("Metal1", 8, "horizontal", "strips", 1.0, 4.58, 0.42, 0.42, 1.0, 1.0, True),
    ("Metal2", 10, "vertical", "shapes", 1.0, 4.58, 0.42, 0.42, 1.0, 1.0, True),
    ("Metal3", 30, "horizontal", "shapes", 1.0, 4.58, 0.42, 0.42, 1.0, 1.0, True),
    ("Metal4", 50, "vertical", "strips", 1.0, 4.58, 0.42, 0.42, 1.0, 1.0, True),
    ("Metal5", 67, "horizontal", "strips", 1.0, 4.58, 0.42, 0.42, 1.0, 1.0, False),
    ("TopMetal1", 126, "vertical", "strips", 5.0, 10.0, 3.0, 3.1, 4.9, 4.0, False),
]
SRAM_HALO = 1.0

# Each layer is filled in square tiles of this side, in um, by a process of
# its own, so that each step reads only the shapes near one tile.
TILE = 200.0

# Strips go on tracks moved over by a quarter of the pitch each time
SHIFTS = 4

# The kit's manufacturing grid, in um
GRID = 0.005


def report(text, start):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


def die_area(path):
    # Die area of the routed DEF, in um
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    corners = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if corners is None:
        sys.exit(f"fill: {path} has no rectangular die area")
    return db.DBox(*[int(value) / units for value in corners.groups()])


def strips(free, offset, width, length, space, grid):
    # Fill one set of vertical tracks with strips of the given width. The
    # tracks stand one width and one space apart, and every other track is
    # done alone, so that a blocked piece widened to its whole track cannot
    # reach into the next one.
    pitch = width + space
    area = free.bbox()
    placed = db.Region()
    if area.empty():
        return placed
    first = (area.left - offset) // pitch
    last = (area.right - offset) // pitch + 1
    for parity in (0, 1):
        tracks = db.Region()
        for index in range(first + parity, last + 1, 2):
            x = offset + index * pitch
            tracks.insert(db.Box(x, area.bottom, x + width, area.top))
        blocked = (tracks - free).sized(width, 0, 2) & tracks
        for piece in (tracks - blocked).each():
            box = piece.bbox()
            span = box.height()
            if span < width:
                continue
            count = math.ceil((span + space) / (length + space))
            step = (span - (count - 1) * space) // count // grid * grid
            if step < width:
                count -= 1
                if count == 0:
                    continue
                step = min(length, (span - (count - 1) * space) // count // grid * grid)
            for number in range(count):
                bottom = box.bottom + number * (step + space)
                placed.insert(db.Box(box.left, bottom, box.right, bottom + step))
    return placed


def shapes(free, width, cell, space):
    # Fill the free region itself, cut into squares of the given pitch. Any
    # piece that a narrow neck of the free region leaves too close to
    # another, or too thin, is dropped.
    half = width // 2
    opened = free.sized(-half).sized(half)
    area = opened.bbox()
    if area.empty():
        return db.Region()
    cuts = db.Region()
    for x in range(area.left // cell * cell - space, area.right + 1, cell):
        cuts.insert(db.Box(x, area.bottom, x + space, area.top))
    for y in range(area.bottom // cell * cell - space, area.top + 1, cell):
        cuts.insert(db.Box(area.left, y, area.right, y + space))
    pieces = (opened - cuts).sized(-half).sized(half)
    faults = pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)
    return pieces.not_interacting(faults)


def fill_layer(job):
    # Fill one layer tile by tile into a layout of its own, whose top cell
    # has the partition's name so that it merges into the partition
    path, folder, outline_um, name, number, direction, style, width_um, length_um, space_um, clearance_um, trans_um, edge_um, no_sram = job
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu

    def units(value):
        return int(round(value / dbu))

    width, length, space = units(width_um), units(length_um), units(space_um)
    cell = length + space
    clearance, trans, grid = units(clearance_um), units(trans_um), units(GRID)
    outline = outline_um.to_itype(dbu)
    inside = outline.enlarged(-units(edge_um), -units(edge_um))

    # Layers that the fill keeps clear of
    own = [index for index in layout.layer_indexes()
           if layout.get_info(index).layer == number and layout.get_info(index).datatype not in (FILL, NOFILL, SLIT)]
    held = [layout.find_layer(number, NOFILL), layout.find_layer(number, SLIT), layout.find_layer(*NO_METAL_FILL)]
    held = [index for index in held if index is not None]
    trans_layer = layout.find_layer(*TRANS)
    srams = db.Region()
    if no_sram:
        for inst in top.each_inst():
            if layout.cell(inst.cell_index).name == SRAM:
                srams.insert(inst.bbox())
        srams = srams.sized(units(SRAM_HALO))

    # Horizontal layers are filled in a mirrored view, in which their tracks run upright
    along, across = db.Trans(), db.Trans(db.Trans.M45)
    if direction == "horizontal":
        along, across = across, along

    side = units(TILE)
    reach = max(clearance, trans) + grid
    half_space = space // 2
    fill = db.Region()
    faults = 0
    for x in range(inside.left, inside.right, side):
        for y in range(inside.bottom, inside.top, side):
            tile = db.Box(x, y, min(x + side, inside.right), min(y + side, inside.top))
            probe = tile.enlarged(reach, reach)

            # Gather what the fill must keep clear of
            drawn = db.Region()
            for index in own:
                drawn.insert(top.begin_shapes_rec_touching(index, probe))
            blocked = drawn.sized(clearance)
            for index in held:
                blocked.insert(top.begin_shapes_rec_touching(index, probe))
            if trans_layer is not None:
                blocked += db.Region(top.begin_shapes_rec_touching(trans_layer, probe)).sized(trans)
            blocked += srams & db.Region(probe)

            # Shrink the tile by half a space on every side, so that fill
            # in neighbouring tiles keeps its space
            free = db.Region(tile.enlarged(-half_space, -half_space)) - blocked
            if free.is_empty():
                continue

            # Fill the tracks, then tracks moved over by a part of the pitch
            # in what is left, and last strips across the routing direction
            placed = db.Region()
            if style == "shapes":
                placed = shapes(free, width, cell, space)
            for part in range(SHIFTS):
                offset = (width + space) * part // SHIFTS // grid * grid
                room = (free - placed.sized(space)).transformed(along)
                placed += strips(room, offset, width, length, space, grid).transformed(along)
            room = (free - placed.sized(space)).transformed(across)
            placed += strips(room, 0, width, length, space, grid).transformed(across)

            # Check the tile's fill against the rules that it was drawn to
            faults += placed.width_check(width).count() + placed.space_check(space).count()
            faults += drawn.separation_check(placed, clearance).count() + (drawn & placed).count()
            faults += placed.with_bbox_max(length + 1, None).count() + placed.grid_check(grid, grid).count()
            fill += placed

    # Keep the fill alone
    out = db.Layout()
    out.dbu = dbu
    out_top = out.create_cell(top.name)
    target = out_top.shapes(out.layer(number, FILL))
    for polygon in fill.each():
        target.insert(polygon)
    area = fill.area() * dbu * dbu
    out_path = os.path.join(folder, f"{name}.gds")
    out.write(out_path)
    return name, fill.count(), area, faults, time.time() - start, out_path


def main():
    parser = argparse.ArgumentParser(description="fill the partition's metal layers")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the partition's die area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: {args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    outline = die_area(args.def_file)
    if abs(top.dbbox().width() - outline.width()) > 0.01 or abs(top.dbbox().height() - outline.height()) > 0.01:
        sys.exit(f"fill: the layout {top.dbbox()} is not the die {outline}")
    report(f"read {args.gds}, die {outline}", start)

    # Fill the layers in parallel and merge each layer's fill into the partition
    core = outline.width() * outline.height()
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        jobs = [(args.gds, folder, outline, *metal) for metal in METALS]
        with multiprocessing.Pool(args.processes) as pool:
            for name, count, area, faults, seconds, path in pool.imap(fill_layer, jobs):
                layout.read(path)
                report(f"{name}: {count} fill shapes, {100 * area / core:.1f}% of the die, {faults} faults, "
                       f"in {seconds:.0f} s", start)
                failed += faults
    if failed:
        sys.exit(f"fill: {failed} fill shapes break the width, space or grid rules")
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: the merged layout has {len(layout.top_cells())} top cells")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    report(f"wrote {args.out}", start)


if __name__ == "__main__":
    main()
