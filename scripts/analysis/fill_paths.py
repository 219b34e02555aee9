#!/usr/bin/env python3
# Fill cost of the worst setup paths

import argparse
import filecmp
import os
import re
import sys
import time

import klayout.db as db

PARTITION = "trk_partition"
TOP = "tiller_trk"
LEVELS = (PARTITION, TOP, "flat")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SHORT = {"Metal1": "M1", "Metal2": "M2", "Metal3": "M3", "Metal4": "M4", "Metal5": "M5",
         "TopMetal1": "TM1", "TopMetal2": "TM2"}
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
BUFFER_IN, BUFFER_OUT = "A", "X"
PORTS = ("in", "out", "inout")

# Name the timing sessions of each level
SESSIONS = {
    PARTITION: {"none": "trk_partition/reference_func", "all": "trk_partition/fill_func",
                "own": "trk_partition/own_func"},
    TOP: {"none": "tiller_trk/reference", "all": "tiller_trk/fill"},
    "flat": {"none": "flat/reference/func_slow", "all": "flat/fill/func_slow"},
}
# Keep functional slow paths and skip the shift scene
FUNCTIONAL = {"slow", "func_slow"}
LEFT_OUT = {"shift_slow"}

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_ROW = re.compile(rf"^\s*((?:{NUMBER}\s+){{3,5}})([\^v])\s+(\S+)\s+\(([^()]+)\)$")
NET_ROW = re.compile(r"^\s+(\S+)\s+\(net\)$")
NOTE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[\^v]\s+)?(\S.*?)\s*$")
TOTAL_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
COLUMNS = re.compile(r"^(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Mode|Corner|Scene):\s*(.*)$")
BORROW_ROW = re.compile(rf"^[A-Za-z_][\w ]*?\s+{NUMBER}$")
NOTES = [re.compile(pattern) for pattern in (
    r"clock \S+ \((rise|fall) edge\)",
    r"clock source latency",
    r"clock network delay \((propagated|ideal)\)",
    r"input external delay",
    r"output external delay",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (setup|recovery|hold|removal) time",
    r"clock gating (setup|hold) time",
    r"(max|min)_delay",
    r"time borrowed from endpoint",
    r"time given to startpoint",
)]


class ReportError(Exception):
    pass


def note(text):
    print(f"fill_paths: {text}", flush=True)


def clean(name):
    return name.replace("\\", "")


# Parse the timing reports

class Path:
    def __init__(self, line):
        self.line = line
        self.header = {}
        self.slack = None
        self.launch = None
        self.arrival = None
        self.required = None
        self.end_pin = None
        self.cells = []
        self.nets = []

    @property
    def key(self):
        return self.end_pin, self.group

    @property
    def startpoint(self):
        return self.header["Startpoint"].split()[0]

    @property
    def group(self):
        return self.header.get("Path Group", "")

    @property
    def corner(self):
        return self.header.get("Corner", self.header.get("Scene"))


def parse_report(path):
    paths = []
    current = None
    state = "outside"
    with open(path) as handle:
        lines = handle.read().splitlines()

    for number, text in enumerate(lines, 1):
        stripped = text.strip()

        def fail(reason):
            raise ReportError(f"{path}:{number}: {reason}: '{stripped}'")

        header = HEADER.match(text)

        # Start a path
        if header and header.group(1) == "Startpoint":
            if current is not None and state != "done":
                fail("a path ends before its slack")
            current = Path(number)
            current.header["Startpoint"] = header.group(2)
            paths.append(current)
            state = "header"
            continue

        if state == "outside":
            if stripped and stripped != "No paths found.":
                fail("unexpected line outside a path")
            continue

        if state == "header":
            if header:
                current.header[header.group(1)] = header.group(2)
            elif stripped.startswith("(") and stripped.endswith(")"):
                pass
            elif COLUMNS.match(stripped):
                state = "launch"
                walk = {"data": False, "driver": None, "net": None, "cells": {}}
            elif stripped:
                fail("cannot parse a path header line")
            continue

        if state == "done":
            if stripped == "" or re.fullmatch(r"-+", stripped) or stripped == "Time Borrowing Information" \
                    or BORROW_ROW.match(stripped):
                continue
            fail("cannot parse a line after the slack")

        # Read the rows of the path table
        if stripped == "" or re.fullmatch(r"-+", stripped):
            continue
        slack = SLACK_ROW.match(text)
        if slack:
            if current.required is None:
                fail("slack before the required time")
            current.slack = float(slack.group(1))
            state = "done"
            continue
        total = TOTAL_ROW.match(text)
        if total:
            value = float(total.group(1))
            if total.group(2) == "data arrival time" and state == "launch":
                if not walk["data"]:
                    fail("the data path of this path has no start")
                current.arrival = value
                state = "capture"
            elif total.group(2) == "data required time" and state == "capture":
                current.required = value
                state = "summary"
            elif state != "summary":
                fail("a total row out of order")
            continue
        if state == "summary":
            fail("cannot parse a line of the slack summary")

        pin_row = PIN_ROW.match(text)
        if pin_row:
            values = pin_row.group(1).split()
            full, master = clean(pin_row.group(3)), pin_row.group(4)
            if len(values) not in (3, 5):
                fail("a pin row with neither 3 nor 5 figures")
            if state != "launch":
                continue
            if master in PORTS:
                instance, pin = "PIN", full
            elif "/" in full:
                instance, pin = full.rsplit("/", 1)
            else:
                fail("a pin without its instance")
            if not walk["data"] and master not in PORTS and instance == clean(current.startpoint):
                walk["data"] = True
                walk["net"] = None
                current.launch = float(values[-1])
            if not walk["data"]:
                continue
            delay = float(values[-2])
            current.end_pin = full
            if master not in PORTS and instance not in walk["cells"]:
                walk["cells"][instance] = {"name": instance, "master": master, "delay": 0.0}
                current.cells.append(walk["cells"][instance])
            if len(values) == 5:
                # Take the driver of the next net
                if master not in PORTS:
                    walk["cells"][instance]["delay"] += delay
                walk["driver"] = {"pin": (instance, pin), "cap": float(values[1])}
            elif walk["net"] is not None:
                # Close the net at its load
                walk["net"]["load"] = (instance, pin)
                walk["net"]["delay"] = delay
                walk["net"] = None
            continue

        net_row = NET_ROW.match(text)
        if net_row:
            if state == "launch" and walk["data"]:
                if walk["driver"] is None:
                    fail("a net without its driver")
                walk["net"] = {"name": clean(net_row.group(1)), "cap": walk["driver"]["cap"],
                               "driver": walk["driver"]["pin"], "load": None, "delay": 0.0}
                current.nets.append(walk["net"])
                walk["driver"] = None
            continue

        note_row = NOTE_ROW.match(text)
        if note_row and any(pattern.fullmatch(note_row.group(3)) for pattern in NOTES):
            if state == "launch" and note_row.group(3) == "input external delay":
                walk["data"] = True
                current.launch = float(note_row.group(2))
            continue
        fail("cannot parse a line inside a path")

    if current is not None and state != "done":
        raise ReportError(f"{path}: the last path ends before its slack")
    return paths


def functional_paths(path):
    paths = parse_report(path)
    corners = {item.corner for item in paths}
    kept = []
    for item in paths:
        if item.corner in FUNCTIONAL or corners == {None}:
            kept.append(item)
        elif item.corner not in LEFT_OUT:
            raise ReportError(f"{path}:{item.line}: a path of unknown corner {item.corner}")
    if not kept:
        raise ReportError(f"{path}: no functional slow path")
    kept.sort(key=lambda item: item.slack)
    note(f"read {path}: {len(paths)} paths, {len(kept)} functional slow, worst {kept[0].slack:+.3f} ns")
    return kept


def figures_slack(session):
    # Read the worst slack of a session
    path = os.path.join(session, "figures.tsv")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("func_slow", "setup_wns"):
                return float(fields[1])
    raise ReportError(f"{path} gives no functional slow setup slack")


# Read the layouts

class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.masters = {}
        self.pin_net = {}
        self.net_pins = {}
        self.offsets = {}


def def_tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    layout = Layout(path)
    section = None
    start = time.time()
    with open(path, "rb") as handle:
        offset = 0
        statement = None
        for raw in handle:
            line_offset = offset
            offset += len(raw)
            line = raw.decode("ascii", "replace")
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    section = "nets"
                continue

            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                elif stripped.startswith("- "):
                    fields = stripped.split()
                    layout.masters[clean(fields[1])] = fields[2]
                continue

            # Map the pins of nets and pad nets
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("END SPECIALNETS"):
                section = None
                statement = None
                continue
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                statement = {"name": clean(fields[1]), "head": fields[2] if len(fields) > 2 else "",
                             "open": True}
                layout.offsets.setdefault(statement["name"], []).append(line_offset)
            elif statement is not None and statement["open"]:
                statement["head"] += " " + stripped
            else:
                continue
            if statement["open"] and ("+" in statement["head"] or stripped.endswith(";")):
                statement["open"] = False
                head = statement["head"].split("+")[0].rstrip(" ;")
                pins = [(clean(instance), clean(pin))
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                layout.net_pins.setdefault(statement["name"], []).extend(pins)
                for pin in pins:
                    if pin[0] != "*":
                        layout.pin_net[pin] = statement["name"]
    if layout.units is None:
        raise ReportError(f"{path} gives no distance units")
    note(f"read {path}: {len(layout.masters)} instances, {len(layout.net_pins)} nets ({time.time() - start:.1f} s)")
    return layout


def read_net_statements(layout, net):
    statements = []
    with open(layout.path, "rb") as handle:
        for offset in layout.offsets[net]:
            handle.seek(offset)
            lines = []
            for raw in handle:
                line = raw.decode("ascii", "replace").rstrip()
                lines.append(line)
                if line.endswith(";"):
                    break
            statements.append(" ".join(lines))
    return statements


def read_rules(path):
    # Read layer widths and via layers
    widths = {}
    vias = {}
    layer = via = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0].upper()
            if keyword == "LAYER" and via is None and len(fields) >= 2 and fields[-1] != ";":
                layer = fields[1]
            elif keyword == "WIDTH" and layer and layer not in widths and via is None:
                widths[layer] = float(fields[1])
            elif keyword == "VIA" and len(fields) >= 2:
                via = fields[1]
                vias[via] = []
            elif keyword == "LAYER" and via is not None:
                vias[via].append(fields[1])
            elif keyword == "END" and len(fields) >= 2 and fields[1] in (layer, via):
                layer = via = None
    return widths, vias


def def_rules(path):
    # Read the DEF's own rules and vias
    rules = {}
    vias = {}
    section = rule = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("COMPONENTS", "NETS"):
                break
            if fields[0] in ("VIAS", "NONDEFAULTRULES"):
                section = fields[0]
            elif fields[0] == "END":
                section = None
            elif section == "VIAS" and fields[0] == "-" and "LAYERS" in fields:
                place = fields.index("LAYERS")
                vias[fields[1]] = fields[place + 1:place + 4]
            elif section == "NONDEFAULTRULES" and fields[0] == "-":
                rule = rules.setdefault(fields[1], {})
            elif section == "NONDEFAULTRULES" and fields[:2] == ["+", "LAYER"] and "WIDTH" in fields:
                rule[fields[2]] = int(fields[fields.index("WIDTH") + 1])
    return rules, vias


def net_wires(statement, widths, vias, rules, path, boxes, lengths):
    # Collect a net's wires and lengths by layer
    tokens = def_tokens(statement)
    rule = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 2 < len(tokens) and tokens[index + 1] == "NONDEFAULTRULE":
            rule = rules.get(tokens[index + 2])
            if rule is None:
                raise ReportError(f"{path}: unknown rule {tokens[index + 2]}")

    index = 0
    while index < len(tokens) and not (tokens[index] == "+" and index + 1 < len(tokens)
                                       and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
        index += 1
    layer = None
    width = None
    extension = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == ";":
            break
        if token == "+":
            keyword = tokens[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                token = "NEW"
                index += 1
            elif keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            elif keyword == "RECT":
                values = [int(value) for value in tokens[index + 3:index + 11] if value not in "()"]
                boxes.setdefault(tokens[index + 2], []).append(db.Box(*values))
                index += 11
                continue
            else:
                index += 2
                while index < len(tokens) and tokens[index] not in ("+", ";"):
                    index += 1
                continue
        if token == "NEW":
            layer = tokens[index + 1]
            width = rule[layer] if rule and layer in rule else widths[layer]
            previous = None
            index += 2
            # Special wiring gives its own width, and its ends are flush.
            if re.fullmatch(r"\d+", tokens[index]):
                width = int(tokens[index])
                extension = 0
                index += 1
            else:
                extension = None
            continue
        if token == "TAPER":
            width = widths[layer]
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            end = int(values[2]) if len(values) > 2 and values[2] != "*" else extension
            point = (x, y, width // 2 if end is None else end)
            if previous is not None:
                add_segment(boxes, lengths, layer, width, previous, point, path)
            previous = point
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:close])
            boxes.setdefault(layer, []).append(db.Box(previous[0] + left, previous[1] + bottom,
                                                      previous[0] + right, previous[1] + top))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            previous = (int(values[0]), int(values[1]), width // 2)
            index = close + 1
            continue

        # Switch metal after a via
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        if index < len(tokens) and tokens[index] == "(":
            metals = [name for name in vias.get(token, []) if name in METALS]
            if layer not in metals or len(metals) != 2:
                raise ReportError(f"{path}: a wire continues past via {token} of unknown metals")
            layer = metals[1] if metals[0] == layer else metals[0]
            width = rule[layer] if rule and layer in rule else widths[layer]
            previous = (previous[0], previous[1], width // 2)


def add_segment(boxes, lengths, layer, width, start, end, path):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    if y1 == y2:
        box = db.Box(x1 - e1, y1 - half, x2 + e2, y1 + half)
        length = x2 - x1
    elif x1 == x2:
        (x1, y1, e1), (x2, y2, e2) = sorted([start, end], key=lambda point: point[1])
        box = db.Box(x1 - half, y1 - e1, x1 + half, y2 + e2)
        length = y2 - y1
    else:
        raise ReportError(f"{path}: a diagonal wire on {layer}")
    boxes.setdefault(layer, []).append(box)
    lengths[layer] = lengths.get(layer, 0) + length


class Fill:
    def __init__(self, path, units):
        self.path = path
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.cell = self.layout.create_cell("FILL")
        self.layers = {}
        start = time.time()
        count = 0
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 5:
                    raise ReportError(f"{path}:{number}: cannot parse a fill line: '{line.strip()}'")
                name = fields[0]
                if name not in self.layers:
                    self.layers[name] = self.layout.layer(len(self.layers) + 1, 0)
                self.cell.shapes(self.layers[name]).insert(db.Box(*(int(value) for value in fields[1:])))
                count += 1
        note(f"read {path}: {count} fill rectangles on {len(self.layers)} metals ({time.time() - start:.1f} s)")

    def beside(self, layer, boxes, reach):
        # Measure fill near the wires
        if layer not in self.layers or not boxes:
            return 0
        shapes = self.cell.shapes(self.layers[layer])
        found = {}
        for box in boxes:
            for shape in shapes.each_overlapping(box.enlarged(reach, reach)):
                found[str(shape.box)] = shape.box
        if not found:
            return 0
        wires = db.Region()
        for box in boxes:
            wires.insert(box)
        nearby = db.Region()
        for box in found.values():
            nearby.insert(box)
        return (wires.sized(reach) & nearby).area()


# Compare the layouts around the ECO stage

class Eco:
    def __init__(self, before, after):
        self.resized = {}
        self.added = set()
        self.removed = set()
        self.buffers = {}
        for name, master in after.masters.items():
            if name not in before.masters:
                self.added.add(name)
            elif before.masters[name] != master:
                self.resized[name] = (before.masters[name], master)
        for name, master in before.masters.items():
            if name in after.masters:
                continue
            self.removed.add(name)
            if not BUFFER.match(master):
                continue
            source = before.pin_net.get((name, BUFFER_IN))
            sink = before.pin_net.get((name, BUFFER_OUT))
            loads = [pin for pin in before.net_pins.get(sink, []) if pin[0] != name]
            now = {after.pin_net[pin] for pin in loads if pin in after.pin_net}
            self.buffers[name] = {"master": master, "input": source, "output": sink, "now": now}
        self.on_net = {}
        for name, buffer in self.buffers.items():
            for net in {buffer["input"]} | buffer["now"]:
                if net is not None:
                    self.on_net.setdefault(net, []).append(name)

    def mark(self, instance):
        if instance in self.resized:
            return "resized {} -> {}".format(*self.resized[instance])
        if instance in self.added:
            return "added"
        return "untouched"


# Gather one run

class Run:
    def __init__(self, name, work, build, reach, widths, vias):
        self.name = name
        self.work = work
        self.build = build
        self.reach = reach
        self.widths_um = widths
        self.widths = {}
        self.vias = dict(vias)
        self.reports = {}
        self.figures = {}
        self.layouts = {}
        self.rules = {}
        self.units = {}
        self.ecos = {}
        self.eco_notes = {}
        self.fills = {}
        self.instances = set()
        self.measured = {}

    def read_reports(self):
        for level in LEVELS:
            for kind, folder in SESSIONS[level].items():
                session = os.path.join(self.work, folder)
                self.reports[(level, kind)] = functional_paths(os.path.join(session, "worst_setup.rpt"))
                figure = figures_slack(session)
                worst = self.reports[(level, kind)][0].slack
                if abs(figure - worst) > 0.0015:
                    raise ReportError(f"{session}: worst path {worst:+.3f} ns, figures {figure:+.4f} ns")
                self.figures[(level, kind)] = figure

    def read_layouts(self):
        for level, before_name in ((PARTITION, "routed.def"), (TOP, "route.def")):
            folder = os.path.join(self.build, level)
            final = os.path.join(folder, "final.def")
            self.layouts[level] = read_def(final)
            self.units[level] = self.layouts[level].units
            self.widths[level] = {layer: int(round(width * self.units[level]))
                                  for layer, width in self.widths_um.items()}
            self.rules[level], def_vias = def_rules(final)
            self.vias.update(def_vias)
            before, after = os.path.join(folder, before_name), os.path.join(folder, "eco.def")
            if not os.path.exists(after):
                self.ecos[level] = None
                self.eco_notes[level] = f"no ECO stage in this build ({after} is absent)"
                note(f"{self.name} {level}: {self.eco_notes[level]}")
                continue
            if not os.path.exists(before):
                raise ReportError(f"{before} is missing beside {after}")
            eco = Eco(read_def(before), read_def(after))
            self.ecos[level] = eco
            removed_buffers = len(eco.buffers)
            self.eco_notes[level] = (f"{before_name} -> eco.def: {len(eco.resized)} cells resized, {len(eco.added)} "
                                     f"added, {len(eco.removed)} removed ({removed_buffers} of them buffers)")
            note(f"{self.name} {level} ECO stage: {self.eco_notes[level]}")
        top = self.layouts[TOP]
        self.instances = {name for name, master in top.masters.items() if master == PARTITION}
        if not self.instances:
            raise ReportError(f"{top.path} places no {PARTITION}")

    def read_fill(self):
        partition = os.path.join(self.work, PARTITION)
        self.fills[(PARTITION, "all")] = Fill(os.path.join(partition, "fill.txt"), self.units[PARTITION])
        self.fills[(PARTITION, "own")] = Fill(os.path.join(partition, "fill_own.txt"), self.units[PARTITION])
        self.fills[(TOP, "all")] = Fill(os.path.join(self.work, TOP, "fill.txt"), self.units[TOP])

    def locate(self, level, instance):
        # Map a report instance to its layout
        if level == "flat":
            prefix, _, rest = instance.partition("/")
            if rest and prefix in self.instances:
                return PARTITION, rest, prefix
            return TOP, instance, None
        return level, instance, None

    def net_pieces(self, level, net):
        # Find the layout nets of a path net
        pieces = []
        for pin in (net["driver"], net["load"]):
            if pin is None:
                continue
            instance, name = pin
            if instance == "PIN":
                where, local, prefix = (TOP if level == "flat" else level), "PIN", None
            else:
                where, local, prefix = self.locate(level, instance)
            found = self.layouts[where].pin_net.get((local, name))
            if found is None:
                raise ReportError(f"{self.name} {level}: pin {instance}/{name} of net {net['name']} "
                                  f"is not in {self.layouts[where].path}")
            piece = (where, found, prefix)
            if piece not in pieces:
                pieces.append(piece)
        return pieces

    def measure(self, where, net):
        key = (where, net)
        if key in self.measured:
            return self.measured[key]
        layout = self.layouts[where]
        boxes = {}
        lengths = {}
        for statement in read_net_statements(layout, net):
            net_wires(statement, self.widths[where], self.vias, self.rules[where], layout.path, boxes, lengths)
        reach = int(round(self.reach * self.units[where]))
        scale = 1.0 / self.units[where]
        result = {"length": {layer: value * scale for layer, value in lengths.items()}}
        for kind in ("all", "own"):
            fill = self.fills.get((where, kind))
            if fill is None:
                result[kind] = None
                continue
            result[kind] = sum(fill.beside(layer, layer_boxes, reach)
                               for layer, layer_boxes in boxes.items()) * scale * scale
        self.measured[key] = result
        return result

    def eco_mark(self, level, instance):
        where, local, _ = self.locate(level, instance)
        if self.layouts[where].masters.get(local) == PARTITION:
            return "partition instance", False
        eco = self.ecos[where]
        if eco is None:
            return "no ECO stage", False
        mark = eco.mark(local)
        return mark, mark != "untouched"


# Write the tables

def table(rows, right=()):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def signed(value, digits=3):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def plain(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def analyse_level(run, level, count):
    reports = run.reports
    worst = reports[(level, "all")][:count]
    lookup = {kind: {} for kind in SESSIONS[level]}
    bounds = {}

    # An endpoint that a report leaves out has a slack above the last one
    # listed for its group, because the report lists the worst of each group.
    for kind in SESSIONS[level]:
        for item in reports[(level, kind)]:
            lookup[kind].setdefault(item.key, item)
            bounds[(kind, item.group)] = max(bounds.get((kind, item.group), item.slack), item.slack)
    rows = []
    for rank, item in enumerate(worst, 1):
        matched = {kind: lookup[kind].get(item.key) for kind in ("none", "own") if kind in lookup}
        cells = []
        touched = 0
        resized = 0
        none = matched["none"]
        reference_cells = {cell["name"]: cell for cell in none.cells} if none else {}
        for cell in item.cells:
            mark, changed = run.eco_mark(level, cell["name"])
            touched += changed
            resized += mark.startswith("resized")
            before = reference_cells.get(cell["name"])
            cells.append({"cell": cell, "mark": mark, "delay_none": before["delay"] if before else None})
        nets = []
        removed = []
        reference_nets = {net["name"]: net for net in none.nets} if none else {}
        for net in item.nets:
            pieces = []
            for where, name, prefix in run.net_pieces(level, net):
                measured = run.measure(where, name)
                eco = run.ecos[where]
                buffers = sorted(eco.on_net.get(name, [])) if eco else []
                removed += buffers
                pieces.append({"where": where, "name": name, "prefix": prefix, "measured": measured,
                               "buffers": buffers})
            before = reference_nets.get(net["name"])
            nets.append({"net": net, "pieces": pieces, "cap_none": before["cap"] if before else None})
        slack = {"all": item.slack}
        bound = {}
        for kind, other in matched.items():
            slack[kind] = other.slack if other else None
            bound[kind] = bounds.get((kind, item.group)) if other is None else None
        rows.append({"rank": rank, "path": item, "none": none, "slack": slack, "bound": bound, "cells": cells,
                     "nets": nets, "touched": touched + len(set(removed)), "resized": resized,
                     "removed": sorted(set(removed))})
    dropped = [item for item in reports[(level, "none")][:count]
               if item.key not in {row["path"].key for row in rows}]
    return rows, dropped


def fill_shares(piece):
    measured = piece["measured"]
    if piece["where"] == PARTITION:
        return {"own": measured["own"], "top_up": measured["all"] - measured["own"], "top": 0.0}
    return {"own": 0.0, "top_up": 0.0, "top": measured["all"]}


def path_totals(row):
    length = 0.0
    fill = 0.0
    for net in row["nets"]:
        for piece in net["pieces"]:
            length += sum(piece["measured"]["length"].values())
            fill += piece["measured"]["all"]
    return length, fill


def change(after, before):
    return None if after is None or before is None else after - before


def slack_text(row, kind):
    # Give a slack or its bound
    if kind not in row["slack"]:
        return "n/a"
    if row["slack"][kind] is not None:
        return signed(row["slack"][kind])
    bound = row["bound"][kind]
    return "absent" if bound is None else f">{bound:+.3f}"


def cost_text(row):
    if row["slack"]["none"] is not None:
        return signed(row["slack"]["all"] - row["slack"]["none"])
    bound = row["bound"]["none"]
    return "absent" if bound is None else f"<{row['slack']['all'] - bound:+.3f}"


def write_level(handle, run, level, rows, dropped, arguments):
    handle.write(f"{run.name} {level}, functional setup paths at the slow corner, the worst {arguments.count} with "
                 f"all fill\n")
    handle.write(f"Slack and delay are in ns, capacitance in pF, wire length in um, and fill beside is the fill area "
                 f"in um2 within {arguments.distance:g} um of the path's wires on the same metal.\n")
    for where in ((PARTITION, TOP) if level == "flat" else (level,)):
        handle.write(f"ECO stage of {where}: {run.eco_notes[where]}\n")
    handle.write("\n")

    # List the paths
    header = ("rank", "endpoint pin", "group", "no fill", "own fill", "all fill", "change", "launch", "data",
              "required", "ECO", "wire", "fill beside")
    lines = [header]
    for row in rows:
        item, none = row["path"], row["none"]
        length, fill = path_totals(row)
        launch = change(item.launch, none.launch if none else None)
        data = change(item.arrival - item.launch, none.arrival - none.launch if none else None)
        lines.append((row["rank"], item.end_pin, item.group, slack_text(row, "none"), slack_text(row, "own"),
                      signed(item.slack), cost_text(row), signed(launch), signed(data),
                      signed(change(item.required, none.required if none else None)),
                      row["touched"], plain(length), plain(fill)))
    handle.write("\n".join(table(lines, right=set(range(3, 13)) | {0})) + "\n\n")
    handle.write("Change is the slack with all fill less that without fill. It splits into the changes of the "
                 "launch time (clock arrival at the startpoint, or the input delay), of the data path delay and of "
                 "the required time. A slack given as a bound belongs to an endpoint that the report without fill "
                 "does not list. Its slack there lies above the last one listed for its group. ECO counts the "
                 "path's cells that the ECO stage resized or added and the buffers it removed on the path's "
                 "nets.\n")
    if dropped:
        handle.write(f"\nAmong the worst {arguments.count} without fill but not with all fill:\n")
        for item in dropped:
            handle.write(f"  {item.end_pin} ({item.group}) {item.slack:+.3f} ns without fill\n")

    # Detail each path
    for row in rows:
        item = row["path"]
        handle.write(f"\nPath {row['rank']}: {item.startpoint} -> {item.end_pin} ({item.group}), slack "
                     f"{slack_text(row, 'none')} no fill, {slack_text(row, 'own')} own fill, "
                     f"{item.slack:+.3f} all fill\n")
        lines = [("cell", "master", "delay no fill", "delay fill", "ECO stage")]
        for cell in row["cells"]:
            lines.append((cell["cell"]["name"], cell["cell"]["master"], plain(cell["delay_none"], 3),
                          plain(cell["cell"]["delay"], 3), cell["mark"]))
        handle.write("\n".join("  " + line for line in table(lines, right={2, 3})) + "\n\n")
        lines = [("net", "cap no fill", "cap fill", *(SHORT[metal] for metal in METALS), "wire", "own fill",
                  "top-up", "top fill", "removed buffers")]
        for net in row["nets"]:
            for index, piece in enumerate(net["pieces"]):
                measured = piece["measured"]
                name = piece["name"] if piece["prefix"] is None else f"{piece['prefix']}/{piece['name']}"
                shares = fill_shares(piece)
                lines.append((name,
                              plain(net["cap_none"], 3) if index == 0 else "",
                              plain(net["net"]["cap"], 3) if index == 0 else "",
                              *(plain(measured["length"][metal]) if metal in measured["length"] else "-"
                                for metal in METALS),
                              plain(sum(measured["length"].values())),
                              *(plain(shares[kind]) if piece["where"] == where else "-"
                                for kind, where in (("own", PARTITION), ("top_up", PARTITION), ("top", TOP))),
                              ", ".join(piece["buffers"]) or "-"))
        handle.write("\n".join("  " + line for line in table(lines, right=set(range(1, 14)))) + "\n")
    handle.write("\nFill beside a partition net is the partition's own fill and the chip's top-up inside the "
                 "partition outline, beside a top net the top's fill. Where a flat net crosses into a partition, "
                 "the part inside is given on a line of its own.\n")


def level_summary(run, level, rows):
    summary = {"worst": {kind: run.figures.get((level, kind)) for kind in ("none", "own", "all")}}
    summary["eco"] = all(run.ecos[where] is not None for where in ((PARTITION, TOP) if level == "flat"
                                                                    else (level,)))
    summary["resized"] = sum(row["resized"] for row in rows)
    summary["removed"] = sum(len(row["removed"]) for row in rows)
    summary["resized_unique"] = len({cell["cell"]["name"] for row in rows for cell in row["cells"]
                                     if cell["mark"].startswith("resized")})
    summary["removed_unique"] = len({name for row in rows for name in row["removed"]})

    # Sum fill beside distinct nets
    seen = {}
    for row in rows:
        for net in row["nets"]:
            for piece in net["pieces"]:
                seen[(piece["where"], piece["name"])] = piece
    length = sum(sum(piece["measured"]["length"].values()) for piece in seen.values())
    summary["length"] = length
    summary["per_um"] = {}
    for kind in ("own", "top_up", "top"):
        total = sum(fill_shares(piece)[kind] for piece in seen.values())
        summary["per_um"][kind] = total / length if length else None
    summary["per_um"]["all"] = sum(piece["measured"]["all"] for piece in seen.values()) / length if length else None

    # Group added cell delay by ECO mark
    cells = {}
    for row in rows:
        for cell in row["cells"]:
            if cell["delay_none"] is not None and cell["cell"]["delay"] > 0:
                kind = cell["mark"].split()[0]
                cells[cell["cell"]["name"]] = (kind, cell["cell"]["delay"] - cell["delay_none"])
    summary["cell_delay"] = {}
    for kind, added in cells.values():
        summary["cell_delay"].setdefault(kind, []).append(added)
    summary["costs"] = [(None if row["slack"]["none"] is None else row["slack"]["all"] - row["slack"]["none"], row)
                        for row in rows]
    return summary


def read_eco_report(path):
    # Read the routed layout's slacks
    with open(path) as handle:
        text = handle.read()
    columns = re.search(r"^\s+before\s+filled\s+after\s*$", text, re.M)
    row = re.search(r"^setup WNS slow \(ns\)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", text, re.M)
    if not columns or not row:
        raise ReportError(f"{path} has no setup row with the columns before, filled and after")
    return float(row.group(1)), float(row.group(2))


def same_routed_layout(run, report):
    # Check that the report timed this run's routed layout
    theirs = os.path.join(os.path.dirname(os.path.dirname(report)), "routed.def")
    ours = os.path.join(run.build, PARTITION, "routed.def")
    if not os.path.exists(theirs):
        return f"The report's routed layout ({theirs}) is absent and cannot be compared with {ours}."
    if filecmp.cmp(theirs, ours, shallow=False):
        return f"The report's routed layout {theirs} is identical to {ours}."
    return f"The report's routed layout {theirs} differs from {ours}. The ECO share below does not describe {run.name}."


def write_summary(handle, runs, summaries, arguments, eco_reports):
    handle.write(f"Worst functional setup slack at the slow corner, in ns, and the worst {arguments.count} paths with "
                 f"all fill\n\n")
    lines = [("run", "level", "no fill", "own fill", "all fill", "resized", "removed buffers", "wire um",
              "own um2/um", "top-up um2/um", "top um2/um", "all um2/um")]
    for run in runs:
        for level in LEVELS:
            summary = summaries[(run.name, level)]
            worst = summary["worst"]
            per_um = summary["per_um"]
            eco = summary["eco"]
            lines.append((run.name, level, signed(worst["none"]), signed(worst["own"]), signed(worst["all"]),
                          f"{summary['resized']} ({summary['resized_unique']})" if eco else "no ECO",
                          f"{summary['removed']} ({summary['removed_unique']})" if eco else "no ECO",
                          plain(summary["length"], 0), plain(per_um["own"], 3), plain(per_um["top_up"], 3),
                          plain(per_um["top"], 3), plain(per_um["all"], 3)))
    handle.write("\n".join(table(lines, right=set(range(2, 12)))) + "\n")
    handle.write(f"Resized cells and removed buffers are summed over the paths, with the distinct instances in "
                 f"parentheses. Fill beside per um is the fill area within {arguments.distance:g} um of the paths' "
                 f"wires on the same metal over their length, each net counted once. It splits into the partition's "
                 f"own fill and the chip's top-up beside partition nets, and the top's fill beside top nets.\n")
    for run in runs:
        for level in (PARTITION, TOP):
            handle.write(f"ECO stage of {run.name} {level}: {run.eco_notes[level]}\n")

    # Compare ECO-touched paths
    handle.write("\nFill cost (all fill less no fill) of the paths that the ECO stage touched and of the others\n\n")
    lines = [("run", "level", "touched", "mean cost", "untouched", "mean cost", "unmatched",
              "touched among the 5 costliest")]
    for run in runs:
        for level in LEVELS:
            summary = summaries[(run.name, level)]
            known = [(cost, row) for cost, row in summary["costs"] if cost is not None]
            touched = [cost for cost, row in known if row["touched"]]
            others = [cost for cost, row in known if not row["touched"]]
            costliest = sorted(known, key=lambda pair: pair[0])[:5]
            eco = summary["eco"]
            lines.append((run.name, level, len(touched) if eco else "no ECO",
                          signed(sum(touched) / len(touched)) if touched else "-", len(others),
                          signed(sum(others) / len(others)) if others else "-",
                          len(summary["costs"]) - len(known),
                          f"{sum(1 for _, row in costliest if row['touched'])} of {len(costliest)}" if eco
                          else "no ECO"))
    handle.write("\n".join(table(lines, right={2, 3, 4, 5, 6})) + "\n")
    handle.write("A path counts as touched where the ECO stage resized or added one of its cells or removed a buffer "
                 "on one of its nets. Unmatched paths have no slack without fill in the report and are left out of "
                 "the means.\n")

    handle.write("\nDelay that fill adds to the distinct cells of the paths, in ns, by what the ECO stage did to "
                 "the cell\n\n")
    lines = [("run", "level", "resized", "mean added", "added", "mean added", "untouched", "mean added")]
    for run in runs:
        for level in LEVELS:
            summary = summaries[(run.name, level)]
            if not summary["eco"]:
                continue
            row = [run.name, level]
            for kind in ("resized", "added", "untouched"):
                values = summary["cell_delay"].get(kind, [])
                row += [len(values), signed(sum(values) / len(values)) if values else "-"]
            lines.append(tuple(row))
    handle.write("\n".join(table(lines, right=set(range(2, 8)))) + "\n")
    handle.write("Each cell's delay is compared on the same path with and without fill, so only matched paths "
                 "count.\n")

    # Attribute the partition's fill cost
    handle.write("\nAttribution of the partition's fill cost, functional worst setup slack at the slow corner\n\n")
    cost = {}
    for run in runs:
        worst = summaries[(run.name, PARTITION)]["worst"]
        cost[(run.name, "own")] = worst["own"] - worst["none"]
        cost[(run.name, "all")] = worst["all"] - worst["none"]
        handle.write(f"{run.name} final layout: {worst['none']:+.3f} ns without fill, {worst['own']:+.3f} ns with "
                     f"its own fill and {worst['all']:+.3f} ns with all fill. The fill costs "
                     f"{cost[(run.name, 'all')]:+.3f} ns, the partition's own fill alone "
                     f"{cost[(run.name, 'own')]:+.3f} ns.\n")
    handle.write("\n")
    for run in runs:
        worst = summaries[(run.name, PARTITION)]["worst"]
        handle.write(f"Chip's fill share, {run.name}: all fill less own fill = {worst['all']:+.3f} - "
                     f"({worst['own']:+.3f}) = {worst['all'] - worst['own']:+.3f} ns.\n")
    handle.write("\n")
    for run in runs:
        if run.ecos[PARTITION] is None:
            continue
        path = eco_reports.get(run.name)
        routed = None
        if path and os.path.exists(path):
            before, filled = read_eco_report(path)
            routed = filled - before
            note(f"read {path}: routed layout {before:+.3f} ns without fill, {filled:+.3f} ns with its own fill")
            handle.write(f"{run.name} routed layout before the ECO stage ({path}): {before:+.3f} ns without fill "
                         f"and {filled:+.3f} ns with its own fill, which costs {routed:+.3f} ns.\n")
            handle.write(same_routed_layout(run, path) + "\n")
        if routed is None:
            reason = f"{path} is absent" if path else "no report of the routed layout with fill was given"
            handle.write(f"ECO share, {run.name}: not available ({reason}).\n")
            for base in runs:
                if base.ecos[PARTITION] is None:
                    handle.write(f"Outline and routing density, {base.name} to {run.name}: not available "
                                 f"({reason}).\n")
            continue
        final = cost[(run.name, "own")]
        handle.write(f"ECO share, {run.name}: own-fill cost of the final layout less that of the routed layout = "
                     f"{final:+.3f} - ({routed:+.3f}) = {final - routed:+.3f} ns.\n")
        for base in runs:
            if base.ecos[PARTITION] is not None:
                continue
            base_cost = cost[(base.name, "own")]
            handle.write(f"Outline and routing density, {base.name} to {run.name}: own-fill cost of the {run.name} "
                         f"routed layout less that of the {base.name} final layout = {routed:+.3f} - "
                         f"({base_cost:+.3f}) = {routed - base_cost:+.3f} ns.\n")
            total = cost[(run.name, "all")] - cost[(base.name, "all")]
            chip = (cost[(run.name, "all")] - cost[(run.name, "own")]) - \
                (cost[(base.name, "all")] - cost[(base.name, "own")])
            handle.write(f"Sum, {base.name} to {run.name}: the fill cost changes by {cost[(run.name, 'all')]:+.3f} - "
                         f"({cost[(base.name, 'all')]:+.3f}) = {total:+.3f} ns, made of {final - routed:+.3f} ns "
                         f"from the ECO stage, {routed - base_cost:+.3f} ns from the outline and routing density and "
                         f"{chip:+.3f} ns from the chip's fill.\n")
    handle.write("\nEach cost compares worst slacks, which need not lie on the same path with and without fill. "
                 "The routed layout's figures come from the ECO report, and the outline and routing density share "
                 "also holds every other change between the two releases' partition layouts before their last "
                 "stage.\n")


def main():
    parser = argparse.ArgumentParser(description="Tabulate the fill cost of the worst setup paths of each level.")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=WORKFOLDER:BUILDFOLDER")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--distance", type=float, default=1.0, help="reach of the fill beside a wire, in um")
    parser.add_argument("--routed-eco-report", action="append", default=[], metavar="NAME=PATH",
                        help="ECO report of a run's partition with the routed layout timed with its own fill")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--tech-lef", default=os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    arguments = parser.parse_args()
    start = time.time()

    # Read the rules of the kit
    widths_um, vias = read_rules(arguments.tech_lef)
    missing = [metal for metal in METALS if metal not in widths_um]
    if missing:
        sys.exit(f"fill_paths: {arguments.tech_lef} gives no width for {', '.join(missing)}")
    note(f"read {arguments.tech_lef}: {len(widths_um)} layer widths, {len(vias)} vias")

    # Read each run
    runs = []
    for value in arguments.run:
        name, _, folders = value.partition("=")
        work, _, build = folders.partition(":")
        if not (name and work and build):
            sys.exit(f"fill_paths: --run {value} is not NAME=WORKFOLDER:BUILDFOLDER")
        run = Run(name, work, build, arguments.distance, widths_um, vias)
        try:
            run.read_reports()
            run.read_layouts()
            run.read_fill()
        except (OSError, ReportError) as error:
            sys.exit(f"fill_paths: {error}")
        runs.append(run)
    eco_reports = {}
    for value in arguments.routed_eco_report:
        name, _, path = value.partition("=")
        if not (name and path):
            sys.exit(f"fill_paths: --routed-eco-report {value} is not NAME=PATH")
        eco_reports[name] = path

    # Write a table per run and level
    os.makedirs(arguments.out, exist_ok=True)
    origin = ", ".join(f"{run.name} (work {run.work}, build {run.build})" for run in runs)
    first_line = f"Generated by scripts/analysis/fill_paths.py from {origin}.\n"
    summaries = {}
    try:
        for run in runs:
            for level in LEVELS:
                level_start = time.time()
                rows, dropped = analyse_level(run, level, arguments.count)
                path = os.path.join(arguments.out, f"f1_{run.name}_{level}.txt")
                with open(path, "w") as handle:
                    handle.write(first_line)
                    write_level(handle, run, level, rows, dropped, arguments)
                summaries[(run.name, level)] = level_summary(run, level, rows)
                note(f"wrote {path} ({time.time() - level_start:.1f} s)")
        path = os.path.join(arguments.out, "f1_summary.txt")
        with open(path, "w") as handle:
            handle.write(first_line)
            write_summary(handle, runs, summaries, arguments, eco_reports)
        note(f"wrote {path}")
    except (OSError, ReportError) as error:
        sys.exit(f"fill_paths: {error}")
    note(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
