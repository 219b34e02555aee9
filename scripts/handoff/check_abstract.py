# Chip abstract check

import argparse
import collections
import re
import sys
from pathlib import Path

checks = 0
failures = []


def check(condition, message):
    global checks
    checks += 1
    if condition:
        print(f"PASS {message}")
    else:
        print(f"FAIL {message}")
        failures.append(message)
    return condition


def routing_layers(tech_lef):
    """Names of the routing layers of a technology LEF, in stack order."""
    layers, name = [], None
    for line in Path(tech_lef).read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            name = match[1]
        elif name and re.match(r"TYPE\s+ROUTING\s*;", line):
            layers.append(name)
        elif name and line == f"END {name}":
            name = None
    return layers


def read_def(path):
    """Die box, pins as {name: [(layer, box)]} and blockages as [(layer, box)], in um."""
    units, die = 1000.0, None
    sections = {"PINS": "", "BLOCKAGES": ""}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section:
                if words[:2] == ["END", section]:
                    section = None
                else:
                    sections[section] += line
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(number / units for number in numbers[:4])
            elif words[0] in sections:
                section = words[0]
    pins = collections.defaultdict(list)
    read_pins(sections["PINS"], units, pins)
    blockages = []
    read_blockages(sections["BLOCKAGES"], units, blockages)
    return die, pins, blockages


def read_pins(text, units, pins):
    """Pin shapes placed at their ports. Only the N orientation is taken."""
    for entry in text.split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        name = match[1].replace("\\", "")
        shapes = []
        for part in re.split(r"\+ PORT", entry):
            layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", part)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+) (-?\d+)\s*\) (\S+)", part)
            if not layer or not place:
                continue
            if place[3] != "N":
                pins[name].append((layer[1], None))
                continue
            x, y = int(place[1]), int(place[2])
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            shapes.append((layer[1], ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)))
        pins[name].extend(shapes)


def read_blockages(text, units, blockages):
    for entry in text.split(";"):
        match = re.search(r"-\s+LAYER (\S+).*?RECT \(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)\s*\)", entry, re.S)
        if match:
            blockages.append((match[1], tuple(int(value) / units for value in match.groups()[1:])))


def read_lef(path, macro_name):
    """Size, pins as {name: [(layer, box)]} and obstructions as {layer: [box]} of one macro."""
    size, pins, obstructions = None, collections.defaultdict(list), collections.defaultdict(list)
    inside, pin, layer, in_obs = False, None, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro_name]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, in_obs = words[1], False
        elif words[0] == "OBS":
            pin, in_obs = None, True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obs:
                obstructions[layer].append(box)
            elif pin:
                pins[pin].append((layer, box))
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro_name:
                break
        elif words[0] == "END" and in_obs:
            in_obs = False
    return size, pins, obstructions


def uncovered_area(area, boxes):
    """Area of a box that a set of boxes leaves open, by vertical slabs."""
    x1, y1, x2, y2 = area
    clipped = [(max(x1, a), max(y1, b), min(x2, c), min(y2, d)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    edges = sorted({x1, x2, *(box[0] for box in clipped), *(box[2] for box in clipped)})
    open_area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and right <= box[2])
        covered, top = 0.0, y1
        for bottom, upper in spans:
            if upper > top:
                covered += upper - max(bottom, top)
                top = upper
        open_area += (right - left) * (y2 - y1 - covered)
    return open_area


def same_box(first, second):
    return all(abs(a - b) < 0.0005 for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description="Check a chip abstract against the chip's DEF")
    parser.add_argument("--lef", required=True, help="chip abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the chip's final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    print(f"reading {args.def_path}")
    die, def_pins, blockages = read_def(args.def_path)
    print(f"reading {args.lef}")
    size, lef_pins, obstructions = read_lef(args.lef, args.top)
    layers = routing_layers(args.tech_lef)

    # Die size
    if check(size is not None and die is not None, f"{args.lef} gives the size of {args.top}"):
        check(abs(size[0] - (die[2] - die[0])) < 0.0005 and abs(size[1] - (die[3] - die[1])) < 0.0005,
              f"the abstract is {size[0]:g} x {size[1]:g} um, the size of the die")

    # Bond pad pins
    check(len(def_pins) > 0, f"the DEF has {len(def_pins)} pins")
    for name, shapes in sorted(def_pins.items()):
        turned = [layer for layer, box in shapes if box is None]
        missing = [(layer, box) for layer, box in shapes if box is not None
                   and not any(layer == other and same_box(box, found) for other, found in lef_pins.get(name, []))]
        check(shapes and not turned and not missing, f"pin {name}: {len(shapes)} bond pad shapes of the DEF, "
              f"{len(shapes) - len(missing) - len(turned)} of them in the abstract"
              + (f", {len(turned)} placed other than N" if turned else ""))
    extra = sorted(set(lef_pins) - set(def_pins))
    check(not extra, "the abstract has no pin that the DEF lacks" + (f", but has {', '.join(extra)}" if extra else ""))

    # Keep-out, a region that the DEF blocks on every routing layer
    blocked = collections.defaultdict(set)
    for layer, box in blockages:
        blocked[box].add(layer)
    keep_outs = [box for box, names in blocked.items() if set(layers) <= names]
    if check(keep_outs, f"the DEF blocks {len(keep_outs)} region(s) on every routing layer"):
        for box in keep_outs:
            where = f"({box[0]:g}, {box[1]:g}) to ({box[2]:g}, {box[3]:g})"
            for layer in layers:
                left = uncovered_area(box, obstructions.get(layer, []))
                check(left < 1e-6, f"{layer}: the keep-out {where} is an obstruction of the abstract"
                      + (f", but {left:.1f} um2 of it is open" if left >= 1e-6 else ""))

    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
