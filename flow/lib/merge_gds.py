#!/usr/bin/env python3
# Layout stream of a routed block

import argparse
import re
import sys

import klayout.db as db

# Pin and label datatypes of the kit's metal layers
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


def def_pins(path):
    # Signal pins of the block, supplies aside
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = set()
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if match and "+ USE POWER" not in entry and "+ USE GROUND" not in entry:
            pins.add(match.group(1).replace("\\", ""))
    return pins


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF with the kit's cell layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="layer map of the kit's place-and-route platform")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the routed design on the kit's layers
    config = db.LEFDEFReaderConfiguration()
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge: read {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: the DEF has no cell {args.top}")

    # Put each cell's own layout in place of its LEF view
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge: {path} has a database unit of {library.dbu}, the DEF {layout.dbu}")
        libraries.append((path, library))
        print(f"merge: read {path} ({library.cells()} cells)")
    macros = lef_macros(args.lef)
    used = [cell for cell in layout.each_cell() if cell.name in macros]
    missing = []
    for cell in used:
        for path, library in libraries:
            source = library.cell(cell.name)
            if source is not None:
                cell.clear()
                cell.copy_tree(source)
                break
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"merge: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:8])}")
    print(f"merge: {len(used)} cells taken from their layouts")

    # Check that every signal pin has a pin shape and a label
    pins = def_pins(args.def_file)
    labels = set()
    pin_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels.add(shape.text.string)
        if info.datatype == PIN_DATATYPE and not top.shapes(index).is_empty():
            pin_layers += 1
    unlabelled = sorted(pins - labels)
    if unlabelled or pin_layers == 0:
        sys.exit(f"merge: {len(unlabelled)} of {len(pins)} pins have no label: {unlabelled[:8]}")
    print(f"merge: {len(pins)} signal pins with labels, pin shapes on {pin_layers} layers")

    # Write without timestamps, so the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge: wrote {args.out}")


if __name__ == "__main__":
    main()
