# Supply current density check

import argparse
import collections
import csv
import math
import re
import sys
from pathlib import Path

import odb

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 25.0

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


def read_limits(lef_path):
    """Layers in stack order, with their type and DC current limit (mA per um or per cut), or None."""
    layers = []
    name = None
    for line in Path(lef_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if match := re.match(r"LAYER\s+(\S+)\s*$", line):
            name = match[1]
            layers.append({"name": name, "type": None, "limit": None})
        elif name and (match := re.match(r"TYPE\s+(\w+)\s*;", line)):
            layers[-1]["type"] = match[1]
        elif name and line.startswith("DCCURRENTDENSITY"):
            # Read the single-value form only, so that a layer with a table has no limit and fails
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;$", line)
            if match:
                layers[-1]["limit"] = float(match[1])
        elif name and line == f"END {name}":
            name = None
    return layers


def cut_between(layers, lower, upper):
    """The cut layer between two adjacent routing layers, or None."""
    names = [layer["name"] for layer in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    between = [layer for layer in layers[low + 1:high] if layer["type"] == "CUT"]
    routing = [layer for layer in layers[low + 1:high] if layer["type"] == "ROUTING"]
    return between[0]["name"] if len(between) == 1 and not routing else None


def transform(orient, offset, box):
    """A master's box placed with an instance's orientation and offset."""
    x1, y1, x2, y2 = box
    maps = {
        "R0": lambda x, y: (x, y),
        "R90": lambda x, y: (-y, x),
        "R180": lambda x, y: (-x, -y),
        "R270": lambda x, y: (y, -x),
        "MY": lambda x, y: (-x, y),
        "MYR90": lambda x, y: (-y, -x),
        "MX": lambda x, y: (x, -y),
        "MXR90": lambda x, y: (y, x),
    }
    corners = [maps[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [x + offset[0] for x, _ in corners]
    ys = [y + offset[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


class Shapes:
    """Rectangles of one net by layer, with a bucket index for point queries."""

    def __init__(self, units):
        self.size = round(BUCKET_UM * units)
        self.boxes = []
        self.index = collections.defaultdict(list)

    def add(self, layer, box, kind, label=""):
        number = len(self.boxes)
        self.boxes.append((layer, box, kind, label))
        x1, y1, x2, y2 = box
        for bx in range(x1 // self.size, x2 // self.size + 1):
            for by in range(y1 // self.size, y2 // self.size + 1):
                self.index[(layer, bx, by)].append(number)

    def at(self, layer, point):
        return self.overlapping(layer, (*point, *point))

    def overlapping(self, layer, area):
        x1, y1, x2, y2 = area
        numbers = set()
        for bx in range(x1 // self.size, x2 // self.size + 1):
            for by in range(y1 // self.size, y2 // self.size + 1):
                numbers.update(self.index.get((layer, bx, by), ()))
        return [self.boxes[number] for number in sorted(numbers)
                if self.boxes[number][1][0] <= x2 and x1 <= self.boxes[number][1][2]
                and self.boxes[number][1][1] <= y2 and y1 <= self.boxes[number][1][3]]


def read_net(block, net_name, layer_types):
    """The net's wires and block pins, its instances' supply pins, and its vias with their cut counts."""
    units = block.getDbUnitsPerMicron()
    wires, vias = Shapes(units), Shapes(units)
    net = block.findNet(net_name)
    if net is None:
        return None, None

    # Collect wires and vias of the special wiring
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                # The solver also places nodes in a via's metal beyond the wires it joins.
                via = box.getBlockVia() or box.getTechVia()
                origin_x, origin_y = box.getViaXY()
                cuts = collections.Counter()
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is None:
                        continue
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] += 1
                    elif layer.getType() == "ROUTING":
                        wires.add(layer.getName(), (shape.xMin() + origin_x, shape.yMin() + origin_y,
                                                    shape.xMax() + origin_x, shape.yMax() + origin_y), "grid")
                for cut_layer, count in cuts.items():
                    vias.add(cut_layer, rect, "via", f"{via.getName()} {count}")
            else:
                wires.add(box.getTechLayer().getName(), rect, "grid")

    # Collect block pins, which the drop analysis treats as wires
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer():
                    wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "grid")

    # Collect the supply pins of cells and macros on the net
    for iterm in net.getITerms():
        inst = iterm.getInst()
        # A macro's supply pins are its grid, which joins the level's straps, so
        # they are judged with the grid. A cell's or pad's pins are its own metal.
        kind = "grid" if inst.getMaster().isBlock() else "cell pin"
        orient = inst.getTransform().getOrient()
        offset = inst.getTransform().getOffset()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer_types.get(layer.getName()) != "ROUTING":
                    continue
                rect = transform(orient, offset, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                wires.add(layer.getName(), rect, kind)
    return wires, vias


def short_side(box, direction):
    """Width of a rectangle across a segment of the given direction."""
    x1, y1, x2, y2 = box
    if direction == "x":
        return y2 - y1
    if direction == "y":
        return x2 - x1
    return min(x2 - x1, y2 - y1)


def wire_width(wires, layer, start, end):
    """(width in dbu, kind) of the conductor of a segment, or None where an end lies on no shape."""
    direction = "x" if start[1] == end[1] and start[0] != end[0] else "y" if start[0] == end[0] and start[1] != end[1] else "both"
    at_start, at_end = wires.at(layer, start), wires.at(layer, end)
    if not at_start or not at_end:
        return None
    common = [shape for shape in at_start if shape in at_end]
    if common:
        shapes = [shape for shape in common if shape[2] == "grid"] or common
        shape = max(shapes, key=lambda shape: short_side(shape[1], direction))
        return short_side(shape[1], direction), shape[2]
    # The segment joins two abutting or overlapping shapes, and the narrower
    # end carries it. The grid's own shape stands for each end where it has one.
    ends = []
    for shapes in (at_start, at_end):
        shapes = [shape for shape in shapes if shape[2] == "grid"] or shapes
        ends.append(max(shapes, key=lambda shape: short_side(shape[1], "both")))
    shape = min(ends, key=lambda shape: short_side(shape[1], "both"))
    return short_side(shape[1], "both"), shape[2]


def via_cuts(vias, cut_layer, start, end):
    """Cuts of the via array that a via segment stands for, or 0 where none is found.

    The solver joins a via to nearby nodes of its two layers, which can lie
    just outside the array, so the array is the one that overlaps the box
    spanned by the two nodes and lies nearest its centre."""
    area = (min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))
    found = vias.overlapping(cut_layer, area)
    if not found:
        return 0
    middle = ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)
    nearest = min(found, key=lambda shape: math.dist(middle, ((shape[1][0] + shape[1][2]) / 2, (shape[1][1] + shape[1][3]) / 2)))
    return int(nearest[3].split()[-1])


def analyse(path, net_name, block, layers, scale, share):
    """Judge one net's current file, one check for each layer that it uses."""
    units = block.getDbUnitsPerMicron()
    types = {layer["name"]: layer["type"] for layer in layers}
    limits = {layer["name"]: layer["limit"] for layer in layers}
    if not check(path.is_file(), f"{net_name}: current file {path} exists"):
        return
    print(f"reading the layout's {net_name} shapes")
    wires, vias = read_net(block, net_name, types)
    if not check(wires is not None, f"{net_name}: net is in the layout"):
        return

    print(f"reading {path}")
    worst = {}
    unjudged = collections.Counter()
    unjudged_worst = {}
    bad_lines, lost, items = [], [], 0
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not check(header == HEADER, f"{net_name}: current file has the solver's header"):
            return
        for line_number, row in enumerate(rows, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                start = (round(float(x0) * units), round(float(y0) * units))
                end = (round(float(x1) * units), round(float(y1) * units))
                amperes = abs(float(amperes))
                if not math.isfinite(amperes) or types.get(layer0) != "ROUTING" or types.get(layer1) != "ROUTING":
                    raise ValueError
            except ValueError:
                bad_lines.append(line_number)
                continue
            items += 1
            milliamperes = amperes * 1e3 * scale
            if layer0 == layer1:
                found = wire_width(wires, layer0, start, end)
                if found is None:
                    lost.append(f"line {line_number} ({layer0} segment at {row[1]}, {row[2]})")
                    continue
                width, kind = found
                layer, amount, unit = layer0, milliamperes / (width / units), "mA/um"
                where = f"{width / units:g} um wide, ({row[1]}, {row[2]}) to ({row[4]}, {row[5]})"
            else:
                cut_layer = cut_between(layers, layer0, layer1)
                cuts = via_cuts(vias, cut_layer, start, end) if cut_layer else 0
                if not cuts:
                    lost.append(f"line {line_number} ({layer0} to {layer1} via at {row[4]}, {row[5]})")
                    continue
                kind, layer, amount, unit = "grid", cut_layer, milliamperes / cuts, "mA per cut"
                where = f"{cuts} cuts at ({row[4]}, {row[5]})"
            if kind != "grid":
                unjudged[kind] += 1
                if limits.get(layer):
                    value = amount / (limits[layer] * share / 100.0)
                    if kind not in unjudged_worst or value > unjudged_worst[kind][0]:
                        unjudged_worst[kind] = (value, layer, where)
                continue
            if layer not in worst or amount > worst[layer][0]:
                worst[layer] = (amount, unit, where)

    print(f"{net_name}: {items} segments and vias read")
    check(not bad_lines, f"{net_name}: every line parsed" +
          (f", but {len(bad_lines)} did not, first line {bad_lines[0]}" if bad_lines else ""))
    check(not lost, f"{net_name}: every segment and via lies on the layout's shapes" +
          (f", but {len(lost)} do not: {', '.join(lost[:3])}" if lost else ""))

    # Judge the worst item of each layer against its share of the limit
    for layer in sorted(worst, key=lambda name: [entry["name"] for entry in layers].index(name)):
        amount, unit, where = worst[layer]
        limit = limits.get(layer)
        if limit is None:
            check(False, f"{net_name} {layer}: the technology LEF gives no single DCCURRENTDENSITY value")
            continue
        bar = limit * share / 100.0
        check(amount <= bar, f"{net_name} {layer}: worst {100 * amount / bar:.1f}% of its limit, "
              f"{amount:.4g} {unit} against {bar:.4g} ({share:g}% of {limit:g}), {where}")
    for kind, count in sorted(unjudged.items()):
        text = f"note: {net_name}: {count} segments inside {kind}s are the cells' own metal and not judged"
        if kind in unjudged_worst:
            value, layer, where = unjudged_worst[kind]
            text += f" (worst {100 * value:.1f}% of the {layer} limit, {where})"
        print(text)


def main():
    parser = argparse.ArgumentParser(description="Judge a drop run's supply currents against the LEF's DC limits")
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with ir/NET.current.csv")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--odb", help="layout of the run (default RUN/layout/final.odb)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's current")
    parser.add_argument("--share", type=float, default=70.0, help="percent of the LEF's limit allowed")
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    run = Path(args.run)
    layout = Path(args.odb) if args.odb else run / "layout" / "final.odb"
    print(f"current density of {run} at {args.scale:g} times the workload's current, "
          f"against {args.share:g}% of DCCURRENTDENSITY")
    layers = read_limits(args.lef)
    check(any(layer["limit"] for layer in layers), f"technology LEF {args.lef} gives current limits")
    if check(layout.is_file(), f"layout {layout} exists"):
        database = odb.dbDatabase.create()
        print(f"reading {layout}")
        odb.read_db(database, str(layout))
        block = database.getChip().getBlock()
        for net_name in args.nets:
            analyse(run / "ir" / f"{net_name}.current.csv", net_name, block, layers, args.scale, args.share)

    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
