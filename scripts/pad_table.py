#!/usr/bin/env python3
# Pad tables of the integration notes

import argparse
import re
import sys
from pathlib import Path

BOND_PAD_SIZE = 70.0
PAD_MASTER = re.compile(r"^sg13g2_IOPad")
BOND_MASTER = "bondpad_70x70"
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")

# Pins of each mode, with the side of the path that the pin is on
TIMING_GROUPS = {
    "func": [
        ("sample_data[23:0]", "start", ("sample_data",)),
        ("spi_mosi", "start", ("spi_mosi",)),
        ("spi_cs_n", "start", ("spi_cs_n",)),
        ("rst_n", "start", ("rst_n",)),
        ("spi_miso", "end", ("spi_miso",)),
        ("irq, epoch", "end", ("irq", "epoch")),
    ],
    "shift": [
        ("sample_data[23:0]", "start", ("sample_data",)),
        ("scan_en", "start", ("scan_en",)),
        ("rst_n", "start", ("rst_n",)),
        ("irq, epoch, spi_miso", "end", ("irq", "epoch", "spi_miso")),
    ],
}
CORNER_ORDER = ("slow", "typ", "fast")


def fail(message):
    print(f"pad_table: {message}", file=sys.stderr)
    sys.exit(1)


def note(message):
    print(f"pad_table: {message}", file=sys.stderr)


def read_def(path):
    """Die size, placed components and the net on each bond pad."""
    units = None
    die = None
    components = {}
    bond_nets = {}
    section = None
    statement = ""
    net = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[2] / units, numbers[3] / units)
            elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", text):
                section = text.split()[0]
                note(f"reading {section}")
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                    if match:
                        name = match[1].replace("\\", "")
                        components[name] = (match[2], float(match[3]) / units, float(match[4]) / units, match[5])
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                for bond in re.findall(r"\( (IO_BOND_\S+) pad \)", text):
                    bond_nets[bond.replace("\\", "")] = net
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return die, components, bond_nets


def pad_rows(def_path):
    die, components, bond_nets = read_def(def_path)
    width, height = die

    # Pair each pad cell with its bond pad
    pads = []
    for name, (master, x, y, _) in components.items():
        if not PAD_MASTER.match(master):
            continue
        bond = f"IO_BOND_{name}"
        if bond not in components or components[bond][0] != BOND_MASTER:
            fail(f"pad {name} has no {BOND_MASTER}")
        if bond not in bond_nets:
            fail(f"the bond pad of {name} is on no net")
        _, bond_x, bond_y, _ = components[bond]
        centre = (bond_x + BOND_PAD_SIZE / 2, bond_y + BOND_PAD_SIZE / 2)
        pads.append((bond_nets[bond], master, centre))
    note(f"{len(pads)} pads on a die of {width:.2f} x {height:.2f} um")
    if not pads:
        fail("no pad cells in the DEF")

    # Sort clockwise from the northwest corner
    def edge(centre):
        x, y = centre
        gaps = {"north": height - y, "east": width - x, "south": y, "west": x}
        return min(gaps, key=gaps.get)

    sort_keys = {
        "north": lambda centre: centre[0],
        "east": lambda centre: -centre[1],
        "south": lambda centre: -centre[0],
        "west": lambda centre: centre[1],
    }
    ordered = []
    for side in ("north", "east", "south", "west"):
        on_side = [pad for pad in pads if edge(pad[2]) == side]
        on_side.sort(key=lambda pad: sort_keys[side](pad[2]))
        note(f"{side}: {len(on_side)} pads")
        ordered += [(side, *pad) for pad in on_side]

    # Join runs of one bus in bit order into one row
    rows = []
    for number, (side, net, master, centre) in enumerate(ordered, start=1):
        bit = BUS_BIT.match(net)
        if rows:
            last = rows[-1]
            last_bit = BUS_BIT.match(last["nets"][-1])
            if (bit and last_bit and last["side"] == side and last["master"] == master
                    and bit[1] == last_bit[1] and abs(int(bit[2]) - int(last_bit[2])) == 1
                    and (len(last["nets"]) == 1
                         or int(bit[2]) - int(last_bit[2])
                         == int(last_bit[2]) - int(BUS_BIT.match(last["nets"][-2])[2]))):
                last["nets"].append(net)
                last["numbers"].append(number)
                last["centres"].append(centre)
                continue
        rows.append({"side": side, "master": master, "nets": [net], "numbers": [number], "centres": [centre]})
    return rows, len(ordered)


def print_pads(args):
    rows, count = pad_rows(args.def_file)
    print(f".. csv-table:: Pads in clockwise order from the northwest corner (run {args.run}), "
          f"generated by scripts/pad_table.py from the top's DEF")
    print('   :header: "Edge", "Number", "Pin or net", "Cell", "Bond pad centre (um)"')
    print("   :widths: 9, 9, 30, 18, 34")
    print()
    for row in rows:
        first, last = row["numbers"][0], row["numbers"][-1]
        numbers = f"{first}" if first == last else f"{first} to {last}"
        nets = row["nets"][0] if len(row["nets"]) == 1 else f"{row['nets'][0]} to {row['nets'][-1]}"
        points = [f"({x:.1f}, {y:.1f})" for x, y in (row["centres"][0], row["centres"][-1])]
        centres = points[0] if len(row["nets"]) == 1 else f"{points[0]} to {points[1]}"
        print(f'   "{row["side"]}", "{numbers}", "``{nets}``", "``{row["master"]}``", "{centres}"')
    note(f"{count} pads in {len(rows)} rows")


def read_slack(path):
    """Each slack line of a sign-off timing table."""
    paths = []
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            paths.append((fields[1], float(fields[4]), fields[5], fields[6]))
    return paths


def port_name(pin):
    """The port of a path end, or None for an instance pin."""
    if "/" in pin:
        return None
    return pin.split("[")[0]


def print_timing(args):
    folder = Path(args.timing)
    print(f".. csv-table:: Worst slack at the pads in ns (run {args.run}), "
          f"generated by scripts/pad_table.py from the sign-off timing")
    print('   :header: "Mode", "Pins", "Late slow", "Late typ", "Late fast", '
          '"Early slow", "Early typ", "Early fast"')
    print("   :widths: 8, 24, 11, 11, 11, 11, 11, 11")
    print()
    for mode, groups in TIMING_GROUPS.items():
        corners = {}
        for table in sorted(folder.glob(f"{mode}/*/sta.tsv")):
            prefix = table.parent.name.split("_")[0]
            if prefix in CORNER_ORDER:
                corners[prefix] = read_slack(table)
        missing = [corner for corner in CORNER_ORDER if corner not in corners]
        if missing:
            fail(f"no timing of mode {mode} at {', '.join(missing)} under {folder}")
        note(f"mode {mode}: {sum(len(paths) for paths in corners.values())} paths at 3 corners")
        for label, side, ports in groups:
            cells = {}
            for corner in CORNER_ORDER:
                for kind in ("max", "min"):
                    slacks = [slack for path_kind, slack, end, start in corners[corner]
                              if path_kind == kind and port_name(start if side == "start" else end) in ports]
                    cells[(kind, corner)] = f"{min(slacks):+.3f}" if slacks else "not timed"
            late = ", ".join(f'"{cells[("max", corner)]}"' for corner in CORNER_ORDER)
            early = ", ".join(f'"{cells[("min", corner)]}"' for corner in CORNER_ORDER)
            print(f'   "{mode}", "``{label}``", {late}, {early}')


parser = argparse.ArgumentParser(description="Print the pad and pad timing tables as reStructuredText")
commands = parser.add_subparsers(dest="command", required=True)
pads_command = commands.add_parser("pads", help="pad order and bond pad centres from the top's DEF")
pads_command.add_argument("def_file", help="routed DEF of the chip, such as build/tiller_trk/final.def")
pads_command.add_argument("--run", required=True, help="run name of the layout, as the run table names it")
timing_command = commands.add_parser("timing", help="worst slack at the pads from the sign-off timing folder")
timing_command.add_argument("timing", help="timing folder of the top's sign-off run")
timing_command.add_argument("--run", required=True, help="run name of the sign-off run")
arguments = parser.parse_args()

if arguments.command == "pads":
    print_pads(arguments)
else:
    print_timing(arguments)
