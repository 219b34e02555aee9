# Drop and current density reports at the scaled workload power

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

DROP_TEXT = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
TOTAL_TEXT = re.compile(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)")
FEED_NOTE = re.compile(r"(\w+) at the (\d+) points of power\.sources")
DENSITY_LINE = re.compile(r"^(PASS|FAIL) (\w+) (\S+): worst ([\d.]+)% of its limit, ([\d.eE+-]+) (mA/um|mA per cut) "
                          r"against ([\d.eE+-]+) \(([\d.]+)% of ([\d.eE+-]+)\), (.*)$")
SUMMARY_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
SOURCES_LINE = re.compile(r"^set ::so::sources \[list (.*)\]$", re.M)
SOURCE_BOX = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


def fail(message):
    print(f"power_report: {message}")
    sys.exit(1)


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"the sign-off report has no {check} item {name}")


def supply_volts(corner):
    """The supply of a corner named like typ_1p20V_25C."""
    match = re.search(r"(\d+)p(\d+)V", corner)
    if not match:
        fail(f"corner {corner} names no supply voltage")
    return float(f"{match[1]}.{match[2]}")


def def_units(path):
    """Database units per um of a DEF."""
    with open(path) as stream:
        for line in stream:
            if match := UNITS_LINE.match(line):
                return float(match[1])
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} gives no units")


def read_feeds(script, units):
    """Feed boxes of one net's drop run as (layer, x, y, width, height) in um."""
    if not script.is_file():
        fail(f"{script} is missing")
    match = SOURCES_LINE.search(script.read_text())
    if not match:
        fail(f"{script} places no feed points")
    points = []
    for layer, *box in SOURCE_BOX.findall(match[1]):
        x1, y1, x2, y2 = (int(value) / units for value in box)
        points.append((layer, (x1 + x2) / 2, (y1 + y2) / 2, x2 - x1, y2 - y1))
    return points


def read_level(run, config_path):
    """Workload, power, drop per rail and feed points of one level's sign-off run."""
    report_path = Path(run) / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    print(f"reading {report_path}")
    report = json.loads(report_path.read_text())
    config = tomllib.loads(Path(config_path).read_text())
    power = config.get("power", {})

    total = TOTAL_TEXT.match(item(report, "power", "total")["text"])
    if not total:
        fail(f"the power total of {report_path} is not in the form expected")
    level = {
        "name": report.get("name"),
        "run": str(run),
        "verdict": report.get("verdict"),
        "power_mw": float(report["figures"]["power_mw"]),
        "test": total[2],
        "mode": total[3],
        "corner": total[4],
        "volts": supply_volts(total[4]),
        "notes": report["checks"]["power"].get("notes", []) + report["checks"]["ir"].get("notes", []),
    }

    # Workload window from the figures that [power] names
    window = []
    for key in ("from_ns", "to_ns"):
        figure = f"bench_{power.get(key)}"
        if figure not in report["figures"]:
            fail(f"{report_path} has no figure {figure} for [power] {key}")
        window.append(report["figures"][figure])
    level["window_ns"] = window

    # Feed points as the run's drop analysis placed them
    used = {}
    for note in report["checks"]["ir"].get("notes", []):
        used.update({net: int(count) for net, count in FEED_NOTE.findall(note)})
    units = def_units(Path(run) / "layout" / "final.def")
    level["feeds"] = {}
    for net, count in sorted(used.items()):
        points = read_feeds(Path(run) / "ir" / f"{net}.tcl", units)
        if len(points) != count:
            fail(f"the run reports {count} feed points on {net}, and its script places {len(points)}")
        level["feeds"][net] = points

    # Worst drop of each rail at the workload's power
    level["rails"] = {}
    for entry in report["checks"]["ir"]["items"]:
        if not entry["name"].startswith("drop/"):
            continue
        net = entry["name"].split("/", 1)[1]
        match = DROP_TEXT.match(entry["text"])
        if not match:
            fail(f"the drop of {net} in {report_path} is not in the form expected: {entry['text']}")
        percent, limit, millivolts = float(match[1]), float(match[2]), float(match[3])
        # The report rounds its millivolts, so they only confirm the supply
        if abs(percent * level["volts"] * 10 - millivolts) > 0.01 * millivolts + 0.01:
            fail(f"{net}: {percent} % of {level['volts']} V is not the reported {millivolts} mV")
        level["rails"][net] = {"percent": percent, "limit": limit, "place": f"{match[4]} ({match[5]}, {match[6]})"}
    if not level["rails"]:
        fail(f"{report_path} reports no drop")
    return level


def read_density(log_path):
    """Worst current density of each grid layer and via, from the density check's log."""
    rows, notes, summary = [], [], None
    for line in Path(log_path).read_text().splitlines():
        if match := DENSITY_LINE.match(line):
            rows.append(match.groups())
        elif line.startswith("note:"):
            notes.append(line[len("note: "):])
        elif match := SUMMARY_LINE.match(line):
            summary = (int(match[1]), int(match[2]))
    if summary is None:
        fail(f"{log_path} ends without the check's summary, so the check did not finish")
    if not rows:
        fail(f"{log_path} judges no layer")
    return rows, notes, summary


def drop_rows(level, scale):
    rows = []
    for net, rail in level["rails"].items():
        scaled = rail["percent"] * scale
        rows.append([net, f"{rail['percent'] * level['volts'] * 10:.3f}", f"{rail['percent']:.4f}",
                     f"{scaled * level['volts'] * 10:.3f}", f"{scaled:.4f}", f"{rail['limit'] * scale:.2f}",
                     rail["place"]])
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths], *rows]]
    return "\n".join(lines)


def workload_lines(level, scale):
    start, end = level["window_ns"]
    return [
        f"Sign-off run   {level['run']} ({level['name']}, verdict {level['verdict']})",
        f"Workload       {level['test']}, mode {level['mode']}, from {start:.0f} to {end:.0f} ns ({end - start:.0f} ns)",
        f"Corner         {level['corner']}, supply {level['volts']:.2f} V",
        f"Power          {level['power_mw']:.2f} mW at the workload, {level['power_mw'] * scale:.2f} mW at {scale:g} times",
    ]


DROP_HEADER = ["Rail", "Workload mV", "Workload %", "Scaled mV", "Scaled %", "Limit %", "Worst place (um)"]


def drop_report(level, scale, partition=None):
    lines = [f"Static IR drop of {level['name']} at {scale:g} times the peak-workload power", ""]
    lines += workload_lines(level, scale)
    lines += ["",
              "The analysis is static and resistive, so the drop is linear in the current, and the drop at",
              f"{scale:g} times the power is {scale:g} times the drop that the sign-off run reports at the",
              "workload's own power. Scaled columns and limits are at that power.", ""]
    lines.append(table(DROP_HEADER, drop_rows(level, scale)))
    lines.append("")
    for net, points in level["feeds"].items():
        layers = collections.Counter(point[0] for point in points)
        spread = ", ".join(f"{count} on {layer}" for layer, count in layers.items())
        if len(layers) == 1:
            spread = f"on {points[0][0]}"
        lines.append(f"{net} is fed at {len(points)} points, {spread}, listed at the end.")

    # Chip, where the partition's drop adds to the top's
    if partition:
        lines += ["", f"Chip: the worst drop of {partition['name']} from its feed points added to the worst drop of "
                  f"{level['name']}", ""]
        rows = []
        for net, rail in level["rails"].items():
            inner = partition["rails"].get(net)
            if inner is None:
                fail(f"{partition['name']} reports no drop on {net}")
            chip = (rail["percent"] + inner["percent"]) * scale
            limit = (rail["limit"] + inner["limit"]) * scale
            rows.append([net, f"{rail['percent'] * scale:.4f}", f"{inner['percent'] * scale:.4f}",
                         f"{chip * level['volts'] * 10:.3f}", f"{chip:.4f}", f"{limit:.2f}"])
        lines.append(table(["Rail", "Top %", "Partition %", "Chip mV", "Chip %", "Limit %"], rows))
        lines += ["", "The sum bounds the chip's drop from above, because the top's worst point is at least as",
                  "low as any of its feed points to the partition."]

    lines += ["", "Notes of the sign-off run"]
    lines += [f"  {note}" for note in level["notes"]]
    lines += ["", "Feed points of the drop analysis (layer, centre x and y, width and height, in um, in the level's own coordinates)"]
    for net, points in level["feeds"].items():
        lines.append(f"  {net}, {len(points)} points")
        lines += [f"    {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}" for layer, x, y, width, height in points]
    return "\n".join(lines) + "\n"


def density_report(level, rows, notes, summary, scale, share):
    lines = [f"Supply current density of {level['name']} at {scale:g} times the peak-workload power", ""]
    lines += workload_lines(level, scale)
    lines += ["",
              f"Each grid wire is judged per um of width and each via per cut, against {share:g}% of the",
              "DCCURRENTDENSITY of the technology LEF. The worst item of each layer is listed.", ""]
    body = [[net, layer, f"{float(percent):.1f}", f"{float(amount):.4g} {unit}", f"{float(bar):.4g}",
             f"{float(limit):g}", status, where] for status, net, layer, percent, amount, unit, bar, _, limit, where in rows]
    lines.append(table(["Rail", "Layer", "% of bar", "Worst", f"Bar ({share:g}%)", "LEF limit", "Check", "Place"], body))
    lines += ["", f"The check passed {summary[0]} items and failed {summary[1]}."]
    if notes:
        lines += ["", "Not judged"]
        lines += [f"  {note}" for note in notes]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the drop and current density reports of one level")
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--density", required=True, help="log of the current density check of the level")
    parser.add_argument("--partition-run", help="sign-off run folder of the partition, for the chip's drop")
    parser.add_argument("--partition-config")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=70.0)
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()

    level = read_level(args.run, args.config)
    partition = read_level(args.partition_run, args.partition_config) if args.partition_run else None
    if partition and (partition["corner"], partition["window_ns"]) != (level["corner"], level["window_ns"]):
        fail("the partition's drop comes from another corner or window than the top's")
    rows, notes, summary = read_density(args.density)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    drop = drop_report(level, args.scale, partition)
    (out / "ir_drop.rpt").write_text(drop)
    print(f"power_report: {out / 'ir_drop.rpt'} written")
    (out / "current_density.rpt").write_text(density_report(level, rows, notes, summary, args.scale, args.share))
    print(f"power_report: {out / 'current_density.rpt'} written")

    # Print the tables for the documents
    print(drop.split("\nNotes of the sign-off run")[0])


main()
