#!/usr/bin/env python3
# Fill of the chip top

import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

SEAL_RING = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
DRAWN, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24

# Activ and GatPoly, in um
# One Activ square and one GatPoly bar per 10 x 5 um step, of the sizes of
# the kit's own fill. The bar stands 1.2 um from the square and 1.4 um from
# the next step's square, over the 1.1 um that GatPoly fill needs from
# Activ, and rows of squares are 1.6 um apart. Both go only outside every
# cell outline, with 1.5 um of clearance: that covers the largest spacing
# the fill needs from any layer inside a cell (from the edge of
# PWell:block), so the cells' own shapes need not be read.
ACTIV = 1
GATPOLY = 5
FRONT_STEP = (10.0, 5.0)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
GATPOLY_BOX = (4.6, 1.0, 8.6, 2.4)
OUTLINE_CLEARANCE = 1.5

# Metals, in um: GDS layer, large square and its space, small square and
# its space, space to drawn metal, space to TRANS. Large squares go first
# and small ones into what they leave. The small squares stand 0.6 um
# apart, closer than the kit's own fill, so that the narrow gaps between
# the spine's wires take fill too. The large squares keep open areas under
# the 75% maximum. Inside the partitions this fill only tops up the
# partition's own fill and keeps 1 um from it.
METALS = [
    ("Metal1", 8, 3.0, 1.0, 1.0, 0.6, 0.42, 1.0),
    ("Metal2", 10, 3.0, 1.0, 1.0, 0.6, 0.42, 1.0),
    ("Metal3", 30, 3.0, 1.0, 1.0, 0.6, 0.42, 1.0),
    ("Metal4", 50, 3.0, 1.0, 1.0, 0.6, 0.42, 1.0),
    ("Metal5", 67, 3.0, 1.0, 1.0, 0.6, 0.42, 1.0),
]

# Top metals: GDS layer, fill width and height and their space, space to
# drawn metal, space to TRANS
TOP_METALS = [
    ("TopMetal1", 126, 5.0, 10.0, 3.05, 3.0, 4.9),
    ("TopMetal2", 134, 5.0, 10.0, 3.05, 3.0, 4.9),
]

# Metal is filled in square tiles of this side, in um, so that each step
# reads only the shapes near one tile. Each layer is filled by a process of
# its own, the slowest layers first.
TILE = 250.0


def report(text, start):
    print(f"fill: {text} ({time.time() - start:.0f} s)", flush=True)


def read_chip(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    ring_insts = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("sealring")]
    if len(ring_insts) != 1:
        sys.exit(f"fill: {len(ring_insts)} seal rings in {top.name}")
    frame = db.Region(top.begin_shapes_rec(layout.layer(*SEAL_RING))).merged().holes()
    if frame.is_empty():
        sys.exit("fill: the seal ring encloses nothing")
    return layout, top, ring_insts[0], frame


def fill_metal(job):
    # Fill one metal layer tile by tile into a layout of its own, whose top
    # cell has the chip's name so that it merges into the chip
    path, folder, name, number, sizes, clearance, trans = job
    start = time.time()
    layout, top, ring, frame = read_chip(path)
    dbu = layout.dbu
    cells = []
    for index, (width, height, space) in enumerate(sizes):
        cell = layout.create_cell(f"trk_fill_{name.lower()}_{index}")
        cell.shapes(layout.layer(number, FILL)).insert(db.DBox(0, 0, width, height).to_itype(dbu))
        cells.append(cell.cell_index())

    side = int(round(TILE / dbu))
    area = frame.bbox()
    widest = max(size[2] for size in sizes)
    reach = int(round(max(widest, clearance, trans) / dbu)) + 1
    for x in range(area.left, area.right, side):
        for y in range(area.bottom, area.top, side):
            tile = frame & db.Region(db.Box(x, y, min(x + side, area.right), min(y + side, area.top)))
            if tile.is_empty():
                continue
            probe = tile.bbox().enlarged(reach, reach)

            # Gather what the fill must keep clear of
            def near(layer, datatype):
                index = layout.find_layer(layer, datatype)
                if index is None:
                    return db.Region()
                return db.Region(top.begin_shapes_rec_touching(index, probe))

            blocked = (near(number, DRAWN) + near(number, PIN)).sized(int(round(clearance / dbu)))
            blocked += near(number, FILL).sized(int(round(widest / dbu)))
            blocked += near(*TRANS).sized(int(round(trans / dbu)))
            blocked += near(number, NOFILL) + near(number, SLIT) + near(*NO_METAL_FILL)
            free = tile - blocked

            # Large shapes first, then small ones into what is left
            for cell_index, (width, height, space) in zip(cells, sizes):
                if free.is_empty():
                    break
                box = db.DBox(0, 0, width, height).to_itype(dbu)
                row = db.DVector(width + space, 0).to_itype(dbu)
                column = db.DVector(0, height + space).to_itype(dbu)
                margin = db.DVector(space, space).to_itype(dbu)
                left = db.Region()
                top.fill_region(free, cell_index, box, row, column, db.Point(0, 0), left, margin, None)
                free = left

    # Keep the fill alone
    out = db.Layout()
    out.dbu = dbu
    out_top = out.create_cell(top.name)
    placed = 0
    for cell_index in cells:
        source = layout.cell(cell_index)
        target = out.create_cell(source.name)
        target.copy_shapes(source)
        for inst in top.each_inst():
            if inst.cell_index == cell_index:
                array = inst.cell_inst.dup()
                array.cell_index = target.cell_index()
                out_top.insert(array)
                placed += inst.size()
    out_path = os.path.join(folder, f"{name}.gds")
    out.write(out_path)
    return name, placed, time.time() - start, out_path


def main():
    parser = argparse.ArgumentParser(description="fill every layer of the chip that the kit asks fill for")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    layout, top, ring, frame = read_chip(args.gds)
    dbu = layout.dbu
    report(f"read {args.gds}", start)

    # Fill Activ and GatPoly outside every cell and the seal ring
    outlines = db.Region()
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name.startswith("VIA") or inst.cell_index == ring.cell_index:
            continue
        outlines.insert(inst.bbox())
    ring_cell = layout.cell(ring.cell_index)
    for index in layout.layer_indexes():
        # Drawn layers only, since a marker of the seal ring covers the die
        if layout.get_info(index).datatype == DRAWN:
            outlines.insert(db.Region(ring_cell.begin_shapes_rec(index)).transformed(ring.cplx_trans))
    blocked = outlines.merged().sized(int(round(OUTLINE_CLEARANCE / dbu)))
    for layer in (ACTIV, GATPOLY):
        blocked += db.Region(top.begin_shapes_rec(layout.layer(layer, NOFILL)))
    front = layout.create_cell("trk_fill_activ_gatpoly")
    front.shapes(layout.layer(ACTIV, FILL)).insert(db.DBox(*ACTIV_BOX).to_itype(dbu))
    front.shapes(layout.layer(GATPOLY, FILL)).insert(db.DBox(*GATPOLY_BOX).to_itype(dbu))
    top.fill_region(frame - blocked, front.cell_index(), db.DBox(0, 0, *FRONT_STEP).to_itype(dbu), db.Point(0, 0))
    steps = sum(inst.size() for inst in top.each_inst() if inst.cell_index == front.cell_index())
    report(f"Activ and GatPoly: {steps} steps", start)

    # Fill the metals in parallel and merge each layer's fill into the chip
    with tempfile.TemporaryDirectory() as folder:
        jobs = []
        for name, number, large, large_space, small, small_space, clearance, trans in METALS:
            sizes = [(large, large, large_space), (small, small, small_space)]
            jobs.append((args.gds, folder, name, number, sizes, clearance, trans))
        for name, number, width, height, space, clearance, trans in TOP_METALS:
            jobs.append((args.gds, folder, name, number, [(width, height, space)], clearance, trans))
        with multiprocessing.Pool(args.processes) as pool:
            for name, placed, seconds, path in pool.imap_unordered(fill_metal, jobs):
                layout.read(path)
                report(f"{name}: {placed} fill shapes in {seconds:.0f} s", start)
    if len(layout.top_cells()) != 1:
        sys.exit(f"fill: the merged layout has {len(layout.top_cells())} top cells")

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    report(f"wrote {args.out}", start)


if __name__ == "__main__":
    main()
