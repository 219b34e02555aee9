#!/usr/bin/env python3
# Chip Liberty pad arcs against flat timing

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
import time

# Timing types that hold no pad-to-register value
# The pulse width and period of a clock pin come from the registers' own
# limits and the worst internal path, not from a pad arc.
NOT_COMPARED = {"min_pulse_width", "minimum_period"}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"cannot read the Liberty at: {text[position:position + 60]!r}")
            return
        position = match.end()
        quoted, punctuation, word = match.groups()
        if quoted is not None:
            yield quoted[1:-1]
        elif punctuation is not None:
            yield punctuation
        else:
            yield word


def parse_liberty(path):
    """Groups, simple attributes and complex attributes of a Liberty file."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise ValueError(f"{path} ends inside a group")
        token = stream[position]
        position += 1
        return token

    def group_body(group):
        while True:
            name = take()
            if name == "}":
                return
            token = take()
            if token == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word)
                group.attributes[name] = " ".join(words)
            elif token == "(":
                arguments = []
                while (word := take()) != ")":
                    if word != ",":
                        arguments.append(word)
                after = take()
                if after == "{":
                    child = Group(name, arguments)
                    group.groups.append(child)
                    group_body(child)
                elif after == ";":
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    raise ValueError(f"{path}: unexpected {after!r} after {name}(...)")
            else:
                raise ValueError(f"{path}: unexpected {token!r} after {name}")

    name = take()
    if name != "library" or take() != "(":
        raise ValueError(f"{path} does not open with a library group")
    arguments = []
    while (word := take()) != ")":
        arguments.append(word)
    if take() != "{":
        raise ValueError(f"{path}: the library group has no body")
    library = Group("library", arguments)
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A Liberty table with its index variables, read by linear interpolation."""

    def __init__(self, group, templates):
        name = group.arguments[0] if group.arguments else "scalar"
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.variables = []
        self.indices = []
        if name == "scalar":
            self.values = rows
            return
        template = templates[name]
        for n in (1, 2):
            if f"variable_{n}" in template.attributes:
                self.variables.append(template.attributes[f"variable_{n}"])
                source = group.complex.get(f"index_{n}") or template.complex.get(f"index_{n}")
                self.indices.append(numbers(source[0][0]))
        if len(self.variables) == 1:
            rows = [sum(rows, [])]
            shape = [1, len(self.indices[0])]
        else:
            shape = [len(self.indices[0]), len(self.indices[1])]
        if [len(rows), len(rows[0])] != shape or any(len(row) != shape[1] for row in rows):
            raise ValueError(f"a {name} table does not match its indices")
        self.values = rows

    @staticmethod
    def interval(index, point):
        """The two index points around a point, or the last two past an end."""
        slot = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
        return slot, slot + 1, (point - index[slot]) / (index[slot + 1] - index[slot])

    def lines(self, axis):
        """Every row of values along one index."""
        if len(self.variables) == 1:
            return self.values
        if axis == 1:
            return self.values
        return [[row[column] for row in self.values] for column in range(len(self.values[0]))]

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            low, high, weight = self.interval(self.indices[0], point[self.variables[0]])
            row = self.values[0]
            return row[low] + weight * (row[high] - row[low])
        low1, high1, weight1 = self.interval(self.indices[0], point[self.variables[0]])
        low2, high2, weight2 = self.interval(self.indices[1], point[self.variables[1]])

        def along(row):
            return self.values[row][low2] + weight2 * (self.values[row][high2] - self.values[row][low2])

        return along(low1) + weight1 * (along(high1) - along(low1))

    def interpolation_bound(self, point):
        """How far a straight line between the two index points around the
        point can stray from the curve, from the change of slope that the
        table shows at either end of that interval, summed over the indices."""
        bound = 0.0
        for axis, variable in enumerate(self.variables):
            index = self.indices[axis]
            if len(index) < 3:
                continue
            low, high, _ = self.interval(index, point[variable])
            width = index[high] - index[low]
            worst = 0.0
            for centre in (low, high):
                if centre == 0 or centre == len(index) - 1:
                    continue
                left, right = centre - 1, centre + 1
                for line in self.lines(axis):
                    slope_left = (line[centre] - line[left]) / (index[centre] - index[left])
                    slope_right = (line[right] - line[centre]) / (index[right] - index[centre])
                    second = abs(slope_right - slope_left) / ((index[right] - index[left]) / 2.0)
                    worst = max(worst, second * width * width / 8.0)
            bound += worst
        return bound


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, good, line):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'} {line}", flush=True)


def model_arcs(path):
    """Every timing group of the chip cell, as arcs with their table."""
    library = parse_liberty(path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    voltages = {arguments[0]: float(arguments[1]) for arguments in library.complex.get("voltage_map", [])}
    arcs = []
    skipped = {}
    for pin in pins:
        name = pin.arguments[0]
        groups = pin.children("timing")
        by_type = {}
        for group in groups:
            kind = group.attributes.get("timing_type", "combinational")
            related = group.attributes.get("related_pin", name)
            by_type.setdefault((kind, related), []).append(group)
        for (kind, related), found in by_type.items():
            if kind in NOT_COMPARED:
                skipped[kind] = skipped.get(kind, 0) + len(found)
                continue
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if match:
                if len(found) != 1:
                    raise ValueError(f"{path}: {name} has {len(found)} {kind} groups to {related}")
                check, edge = match.group(1), "rise" if match.group(2) == "rising" else "fall"
                for table_name, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    for table in found[0].children(table_name):
                        arcs.append({"type": "check", "port": name, "transition": transition, "clock": related,
                                     "edge": edge, "kind": check, "table": Table(table, templates)})
                continue
            match = re.fullmatch(r"(rising|falling)_edge", kind)
            if match:
                # Early times stand in the group with an sdf_cond
                early = [group for group in found if "sdf_cond" in group.attributes]
                late = [group for group in found if "sdf_cond" not in group.attributes]
                if len(found) > 2 or len(late) != 1 or len(early) > 1:
                    raise ValueError(f"{path}: {name} has {len(early)} early and {len(late)} late {kind} "
                                     f"groups to {related}")
                edge = "rise" if match.group(1) == "rising" else "fall"
                for side, group in [("max", late[0])] + [("min", group) for group in early]:
                    for table_name, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                        for table in group.children(table_name):
                            arcs.append({"type": "output", "port": name, "transition": transition,
                                         "clock": related, "edge": edge, "side": side,
                                         "table": Table(table, templates)})
                continue
            match = re.fullmatch(r"(min|max)_clock_tree_path", kind)
            if match:
                if len(found) != 1:
                    raise ValueError(f"{path}: {name} has {len(found)} {kind} groups")
                for table_name, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for table in found[0].children(table_name):
                        arcs.append({"type": "tree", "port": name, "transition": transition,
                                     "side": match.group(1), "table": Table(table, templates)})
                continue
            raise ValueError(f"{path}: {name} has a {kind} group to {related}, which this check cannot compare")
    return arcs, skipped, voltages


def read_flat(path):
    """Figures of the flat session, by arc."""
    slews, loads, figures = {}, {}, {}
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slew" and len(fields) == 5:
                slews[(fields[1], fields[2], fields[3])] = float(fields[4])
            elif kind == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif kind == "check" and len(fields) == 8:
                figures[("check", *fields[1:6])] = (float(fields[6]), fields[7])
            elif kind == "output" and len(fields) == 8:
                figures[("output", *fields[1:6])] = (float(fields[6]), fields[7])
            elif kind == "tree" and len(fields) == 6:
                figures[("tree", *fields[1:4])] = (float(fields[4]), fields[5])
            elif kind == "done" and len(fields) == 1:
                done = True
            else:
                raise ValueError(f"cannot read the line {line.strip()!r} of {path}")
    if not done:
        raise ValueError(f"{path} ends before the session finished")
    return slews, loads, figures


def arc_key(arc):
    if arc["type"] == "check":
        return ("check", arc["port"], arc["transition"], arc["clock"], arc["edge"], arc["kind"])
    if arc["type"] == "output":
        return ("output", arc["port"], arc["transition"], arc["clock"], arc["edge"], arc["side"])
    return ("tree", arc["port"], arc["transition"], arc["side"])


def arc_name(key):
    if key[0] == "check":
        _, port, transition, clock, edge, kind = key
        return f"{kind} {port} {transition} to {clock} {edge}"
    if key[0] == "output":
        _, port, transition, clock, edge, side = key
        return f"{'late' if side == 'max' else 'early'} {clock} {edge} to {port} {transition}"
    _, port, transition, side = key
    return f"{'latest' if side == 'max' else 'earliest'} clock tree {port} {transition}"


def table_point(arc, slews, loads):
    """Index values of the arc's table at the constraints' slews and load."""
    point = {}
    if arc["type"] == "check":
        # Setup meets the early clock and the late data, hold the reverse
        clock_side, data_side = ("min", "max") if arc["kind"] == "setup" else ("max", "min")
        point["related_pin_transition"] = slews[(arc["clock"], clock_side, arc["edge"])]
        point["constrained_pin_transition"] = slews[(arc["port"], data_side, arc["transition"])]
    elif arc["type"] == "output":
        point["input_net_transition"] = slews[(arc["clock"], arc["side"], arc["edge"])]
        point["total_output_net_capacitance"] = loads[arc["port"]]
    else:
        point["input_net_transition"] = slews[(arc["port"], arc["side"], arc["transition"])]
    for variable in arc["table"].variables:
        if variable not in point:
            raise KeyError(f"table variable {variable} of {arc_name(arc_key(arc))}")
    return point


def run_session(arguments, corner, libraries, top_spef, partition_spef, work):
    figures = os.path.join(work, f"flat_{corner}.tsv")
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ)
    environment.update({
        "PAD_ARCS_CORNER": corner,
        "PAD_ARCS_OUT": figures,
        "PAD_ARCS_LIBERTY": " ".join(libraries),
        "PAD_ARCS_TOP": arguments.top,
        "PAD_ARCS_TOP_NETLIST": arguments.top_netlist,
        "PAD_ARCS_TOP_SPEF": top_spef,
        "PAD_ARCS_PARTITION_NETLIST": arguments.partition_netlist,
        "PAD_ARCS_PARTITION_SPEF": partition_spef,
        "PAD_ARCS_INSTANCES": " ".join(arguments.instance),
        "PAD_ARCS_SDC": arguments.sdc,
    })
    command = shlex.split(arguments.run) + [arguments.script]
    print(f"{corner}: {' '.join(command)}", flush=True)
    start = time.monotonic()
    spef_warnings = 0
    with open(os.path.join(work, f"flat_{corner}.log"), "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if re.match(r"\[WARNING \w+-\d+\] \S+\.spef:", line):
                spef_warnings += 1
            if line.startswith("[pad arcs ") or "ERROR" in line or line.startswith("Error"):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    print(f"{corner}: session took {time.monotonic() - start:.1f} s", flush=True)
    return status, figures, spef_warnings


def compare_corner(arguments, corner, files, tally, work):
    model = files["model"][0]
    libraries = files["liberty"]
    label = corner

    # Read the model
    try:
        arcs, skipped, voltages = model_arcs(model)
    except (OSError, ValueError, KeyError, IndexError) as error:
        tally.judge(False, f"{label}: cannot read the chip Liberty {model}: {error}")
        return
    print(f"{label}: {len(arcs)} arcs in {model}, not compared: " +
          (", ".join(f"{count} {kind}" for kind, count in sorted(skipped.items())) or "none"), flush=True)
    tally.judge(len(arcs) > 0, f"{label}: the chip Liberty holds {len(arcs)} pad arcs")

    # Check the pad supplies against the I/O library that the session reads
    io_voltages = None
    for library in libraries:
        with open(library) as handle:
            head = handle.read(20000)
        found = dict(re.findall(r'voltage_map\s*\(\s*"?(iovdd|iovss)"?\s*,\s*([-+0-9.eE]+)\s*\)', head))
        if found:
            io_voltages = {name.upper(): float(value) for name, value in found.items()}
            io_library = os.path.basename(library)
    if io_voltages is None:
        tally.judge(False, f"{label}: no I/O library among the timing views")
    else:
        for supply in ("IOVDD", "IOVSS"):
            model_value = voltages.get(supply)
            tally.judge(model_value is not None and abs(model_value - io_voltages[supply]) < 1e-6,
                        f"{label}: {supply} {model_value} V in the chip Liberty, "
                        f"{io_voltages[supply]:g} V in {io_library}")

    # Time the flat chip
    status, figures_file, spef_warnings = run_session(
        arguments, corner, libraries, files["top-spef"][0], files["partition-spef"][0], work)
    if status != 0:
        tally.judge(False, f"{label}: the session ended with exit code {status}, see {work}/flat_{corner}.log")
        return
    tally.judge(spef_warnings == 0, f"{label}: parasitics that match no net or pin: {spef_warnings} warnings")
    try:
        slews, loads, figures = read_flat(figures_file)
    except (OSError, ValueError) as error:
        tally.judge(False, f"{label}: cannot read the figures: {error}")
        return

    # Compare each arc with the flat figure at the constraints' slews and load
    report = os.path.join(work, f"pad_arcs_{corner}.rpt")
    rows = []
    largest = None
    matched = set()
    for arc in arcs:
        key = arc_key(arc)
        name = arc_name(key)
        if key not in figures:
            tally.judge(False, f"{label}: {name}: the flat chip has no such path")
            continue
        matched.add(key)
        try:
            point = table_point(arc, slews, loads)
        except KeyError as error:
            tally.judge(False, f"{label}: {name}: no slew or load for {error}")
            continue
        model_value = arc["table"].lookup(point)
        flat_value, through = figures[key]
        difference = model_value - flat_value
        curvature = arc["table"].interpolation_bound(point)
        rows.append((name, model_value, flat_value, difference, curvature, through))
        if largest is None or abs(difference) > abs(largest[3]):
            largest = rows[-1]
    for key in sorted(set(figures) - matched):
        tally.judge(False, f"{label}: {arc_name(key)} ({figures[key][0]:+.3f} ns in the flat chip) "
                           f"has no arc in the chip Liberty")

    with open(report, "w") as handle:
        handle.write(f"# {model} against the flat chip, {corner} corner, tolerance {arguments.tolerance:.3f} ns\n")
        handle.write(f"{'arc':<46} {'model_ns':>9} {'flat_ns':>9} {'diff_ns':>9} {'interp_ns':>9}  through\n")
        for name, model_value, flat_value, difference, curvature, through in rows:
            handle.write(f"{name:<46} {model_value:9.4f} {flat_value:9.4f} {difference:+9.4f} {curvature:9.4f}  {through}\n")
    print(f"{label}: {len(rows)} arcs compared, see {report}", flush=True)

    over = [row for row in rows if abs(row[3]) > arguments.tolerance]
    for name, model_value, flat_value, difference, curvature, through in over:
        tally.judge(False, f"{label}: {name}: {model_value:.4f} ns in the chip Liberty, {flat_value:.4f} ns "
                           f"in the flat chip, {difference:+.4f} ns against {arguments.tolerance:.3f} ns")
    if rows:
        worst_curvature = max(row[4] for row in rows)
        print(f"{label}: largest interpolation bound of a table at the constraints' point {worst_curvature:.4f} ns",
              flush=True)
        name, model_value, flat_value, difference, curvature, through = largest
        tally.judge(not over, f"{label}: largest difference {difference:+.4f} ns against {arguments.tolerance:.3f} ns "
                              f"({name}: {model_value:.4f} ns in the chip Liberty, {flat_value:.4f} ns flat "
                              f"through {through}), {len(over)} of {len(rows)} arcs over")


def pairs(values):
    result = {}
    for value in values:
        name, _, path = value.partition("=")
        result.setdefault(name, []).append(path)
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare the chip Liberty's pad arcs with flat chip timing.")
    parser.add_argument("--run", required=True, help="command line of the timer, without the script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the chip Liberty was written with")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    parser.add_argument("--model", action="append", required=True, metavar="CORNER=LIB")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--top-spef", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", required=True, metavar="CORNER=FILE")
    arguments = parser.parse_args()
    tally = Tally()
    os.makedirs(arguments.work, exist_ok=True)

    corners = {}
    for option in ("model", "liberty", "top-spef", "partition-spef"):
        for corner, files in pairs(getattr(arguments, option.replace("-", "_"))).items():
            corners.setdefault(corner, {})[option] = files

    # Check the inputs
    missing = [path for path in (arguments.script, arguments.top_netlist, arguments.partition_netlist, arguments.sdc)
               if not os.path.isfile(path)]
    for corner, files in corners.items():
        for option in ("model", "liberty", "top-spef", "partition-spef"):
            if option not in files:
                tally.judge(False, f"{corner}: no {option} given")
            missing += [path for path in files.get(option, []) if not os.path.isfile(path)]
    for path in missing:
        tally.judge(False, f"input {path} is missing")

    if not missing and not tally.failed:
        for corner, files in corners.items():
            compare_corner(arguments, corner, files, tally, arguments.work)

    print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
