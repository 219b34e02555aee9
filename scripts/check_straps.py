# TopMetal1 strap joints of the chip grid

import argparse
import bisect
import sys
from pathlib import Path

from openroad import Design, Tech

NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal1"
CHIP_STRAP_LAYER = "TopMetal2"
CUT_LAYER = "TopVia2"
PARTITIONS = ("u_part_nw", "u_part_ne", "u_part_sw", "u_part_se")
AREAS = ("north", "south", "east", "west", "spine")

checks = 0
failures = []


def check(condition, text):
    global checks
    checks += 1
    print(f"{'PASS' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)
    return condition


def overlap(a, b):
    """The common area of two boxes, or None where they only touch or miss."""
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def grid_shapes(net, core):
    """TopMetal1 straps, TopMetal2 straps and TopVia2 arrays of a net."""
    straps, chip_straps, cuts = [], [], []
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                layers = {shape.getTechLayer().getName() for shape in via.getBoxes()
                          if shape.getTechLayer() is not None}
                if CUT_LAYER in layers:
                    cuts.append(rect)
                continue
            # A strap is a STRIPE in the core, vertical on TopMetal1, so rings and pad joints are left out
            if box.getWireShapeType() != "STRIPE" or not overlap(rect, core):
                continue
            layer = box.getTechLayer().getName()
            if layer == STRAP_LAYER and rect[3] - rect[1] > rect[2] - rect[0]:
                straps.append(rect)
            elif layer == CHIP_STRAP_LAYER:
                chip_straps.append(rect)
    return straps, chip_straps, cuts


def area_of(strap, outline):
    """The margin between the core edge and the partitions' outline that holds a strap's centre, else the spine."""
    x = (strap[0] + strap[2]) / 2
    y = (strap[1] + strap[3]) / 2
    if x < outline[0]:
        return "west"
    if x > outline[2]:
        return "east"
    if y > outline[3]:
        return "north"
    if y < outline[1]:
        return "south"
    return "spine"


def main():
    parser = argparse.ArgumentParser(description="Fail where a TopMetal1 strap of the chip grid has no TopMetal2 strap of its net")
    parser.add_argument("--def", dest="def_path", required=True, help="top layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, pad and partition LEFs")
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    # Read the layout
    missing = [path for path in [args.def_path, *args.lef] if not Path(path).is_file()]
    if not check(not missing, "layout and LEFs exist" + (f", but {', '.join(missing)} do not" if missing else "")):
        print(f"{checks - len(failures)} passed, {len(failures)} failed")
        sys.exit(1)
    tech = Tech()
    for lef in args.lef:
        print(f"reading {lef}", flush=True)
        tech.readLef(lef)
    design = Design(tech)
    print(f"reading {args.def_path}", flush=True)
    design.readDef(args.def_path)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    def um(value):
        return f"{value / units:.3f}"

    # Find the core and the partitions' outline
    box = block.getCoreArea()
    core = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    frames = []
    for name in PARTITIONS:
        inst = block.findInst(name)
        if check(inst is not None and inst.getMaster().isBlock(), f"partition {name} is placed as a block"):
            frame = inst.getBBox()
            frames.append((frame.xMin(), frame.yMin(), frame.xMax(), frame.yMax()))
    if len(frames) != len(PARTITIONS):
        print(f"{checks - len(failures)} passed, {len(failures)} failed")
        sys.exit(1)
    outline = (min(f[0] for f in frames), min(f[1] for f in frames), max(f[2] for f in frames), max(f[3] for f in frames))
    print(f"core ({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])}) um, "
          f"partitions ({um(outline[0])}, {um(outline[1])}) to ({um(outline[2])}, {um(outline[3])}) um")
    print(f"margins: north {um(core[3] - outline[3])} um, south {um(outline[1] - core[1])} um, "
          f"east {um(core[2] - outline[2])} um, west {um(outline[0] - core[0])} um")

    for net_name in NETS:
        net = block.findNet(net_name)
        if not check(net is not None, f"net {net_name} is in the layout"):
            continue
        straps, chip_straps, cuts = grid_shapes(net, core)
        print(f"{net_name}: {len(straps)} {STRAP_LAYER} straps, {len(chip_straps)} {CHIP_STRAP_LAYER} straps, "
              f"{len(cuts)} {CUT_LAYER} arrays", flush=True)
        check(straps and chip_straps, f"{net_name}: the grid has straps on {STRAP_LAYER} and {CHIP_STRAP_LAYER}")

        # Join each strap to the chip straps that it crosses
        centres = sorted(((cut[0] + cut[2]) / 2, (cut[1] + cut[3]) / 2) for cut in cuts)
        unjoined, uncut = [], []
        by_area = {area: 0 for area in AREAS}
        for strap in sorted(straps):
            by_area[area_of(strap, outline)] += 1
            crossings = [common for chip_strap in chip_straps if (common := overlap(strap, chip_strap))]
            if not crossings:
                unjoined.append(strap)
                continue
            nearby = centres[bisect.bisect_left(centres, (strap[0], -1)):bisect.bisect_right(centres, (strap[2], float("inf")))]
            if not any(inside(centre, common) for common in crossings for centre in nearby):
                uncut.append(strap)
        print(f"{net_name}: {STRAP_LAYER} straps by margin: "
              + ", ".join(f"{area} {by_area[area]}" for area in AREAS), flush=True)

        # Judge the straps
        judged = (
            (unjoined, f"meets a {CHIP_STRAP_LAYER} strap of its net", f"meet no {CHIP_STRAP_LAYER} strap of their net"),
            (uncut, f"has {CUT_LAYER} cuts on a {CHIP_STRAP_LAYER} strap of its net",
             f"cross {CHIP_STRAP_LAYER} straps of their net without {CUT_LAYER} cuts"),
        )
        for found, joined, alone in judged:
            if not found:
                check(True, f"{net_name}: each of the {len(straps)} {STRAP_LAYER} straps {joined}")
                continue
            areas = {}
            for strap in found:
                areas[area_of(strap, outline)] = areas.get(area_of(strap, outline), 0) + 1
            first = found[0]
            check(False, f"{net_name}: {len(found)} of {len(straps)} {STRAP_LAYER} straps {alone} "
                  f"({', '.join(f'{area} {count}' for area, count in areas.items())}), the first at x {um(first[0])} "
                  f"to {um(first[2])} um, y {um(first[1])} to {um(first[3])} um")

    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
