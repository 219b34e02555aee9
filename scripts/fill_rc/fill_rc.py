#!/usr/bin/env python3
# Timing with metal fill in the parasitics

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SCENES = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]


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


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Extract each level with its metal fill, and time both levels and the flat chip with and without it.")
    parser.add_argument("--run", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--script", required=True, help="session script of one level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--partition", required=True, help="name of the partition")
    parser.add_argument("--top", required=True, help="name of the chip top")
    parser.add_argument("--partition-build", required=True)
    parser.add_argument("--partition-gds", required=True, help="the partition's filled layout")
    parser.add_argument("--partition-metal", action="append", required=True)
    parser.add_argument("--partition-mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--top-gds", required=True, help="the chip's filled layout")
    parser.add_argument("--top-metal", action="append", required=True)
    parser.add_argument("--abstract", required=True, help="folder of the partition views that the top reads")
    parser.add_argument("--reach", type=float, required=True,
                        help="depth inside a partition, in um, beyond which the chip's fill is left out of the top")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference, in ns, of the reference from the finish stage's report")
    parser.add_argument("--flat", required=True, help="command line of the flat timing check, without its files")
    parser.add_argument("--setup-bar", type=float, required=True,
                        help="least functional setup slack at the slow corner with fill, in ns")
    return parser.parse_args()


def stream(command, log_path, environment=None, shown=None):
    # Run a command, its progress lines to the console and all to its log
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if shown is None or shown(line):
                print(f"  {line.rstrip()}", flush=True)
        return process.wait()


def read_fill(args, level, tally):
    # Write the fill of one level as rectangles
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    shapes = os.path.join(work, "fill.txt")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_shapes.py")
    if level == args.partition:
        build, metals = args.partition_build, args.partition_metal
        extra = ["--gds", args.partition_gds, "--chip", args.top_gds, "--own-out", os.path.join(work, "fill_own.txt")]
    else:
        build, metals = args.top_build, args.top_metal
        extra = ["--gds", args.top_gds, "--reach", str(args.reach)]
    command = [sys.executable, script, "--def", os.path.join(build, "final.def"), "--partition", args.partition,
               "--out", shapes] + extra + [item for metal in metals for item in ("--layer", metal)]
    print(f"{level}: reading the fill", flush=True)
    status = stream(command, os.path.join(work, "fill_shapes.log"))
    tally.judge(status == 0, f"{level}: fill read from its layout (exit code {status})")
    return shapes if status == 0 else None


def read_figures(path, names):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"malformed line in {path}: {line.strip()}")
            figures[fields[0]] = {"setup": float(fields[1]), "hold": float(fields[3])}
    missing = [name for name in names if name not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return figures


def run_session(args, level, variant, shapes, tally, mode=None, sdc=None):
    # Extract and time one level, with or without fill, in one session
    label = f"{level} {variant}" + (f" {mode}" if mode else "")
    session = os.path.join(args.work, level, variant + (f"_{mode}" if mode else ""))
    os.makedirs(session, exist_ok=True)
    figures_file = os.path.join(session, "figures.tsv")
    if os.path.exists(figures_file):
        os.remove(figures_file)
    spef = os.path.join(session, f"{level}.spef")
    environment = dict(os.environ)
    environment.update({
        "FILL_LEVEL": level,
        "FILL_SESSION": session,
        "FILL_SHAPES": shapes or "",
        "FILL_SPEF": spef,
        "FILL_MODE": mode or "",
        "FILL_SDC": sdc or "",
        "BLOCK_BUILD": args.partition_build if level == args.partition else args.top_build,
        "PART_ABSTRACT": args.abstract,
        "THREADS": args.threads,
    })
    command = shlex.split(args.run) + [args.script]
    print(f"{label}: {' '.join(command)}", flush=True)
    start = time.monotonic()
    status = stream(command, os.path.join(session, "session.log"), environment,
                    lambda line: line.startswith(f"[{level} ") or "ERROR" in line or line.startswith("Error"))
    print(f"{label}: session took {time.monotonic() - start:.1f} s", flush=True)
    if status != 0:
        tally.judge(False, f"{label}: the session ended with exit code {status}, see {session}/session.log")
        return None, None
    names = [f"{mode}_{corner}" for corner in CORNERS] if mode else SCENES
    try:
        return read_figures(figures_file, names), spef
    except (OSError, ValueError) as error:
        tally.judge(False, f"{label}: cannot read the figures: {error}")
        return None, None


def total_capacitance(path):
    # Sum of every net's capacitance in a SPEF, in pF
    unit = None
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        raise ValueError(f"{path} gives no capacitance unit")
    return total * unit


def finish_report(args, level):
    # Worst slack that the finish stage reported, by scene
    build = args.partition_build if level == args.partition else args.top_build
    path = os.path.join(build, "reports", "final.rpt")
    text = open(path).read()
    if level == args.partition:
        # One functional session at both corners
        setup = re.search(r"^worst slack max ([-0-9.]+)$", text, re.M)
        hold = re.search(r"^worst slack min ([-0-9.]+)$", text, re.M)
        if not setup or not hold:
            raise ValueError(f"{path} gives no worst slack")
        return path, {"func": {"setup": float(setup.group(1)), "hold": float(hold.group(1))}}
    figures = {}
    for name, setup, hold in re.findall(
            r"^(\w+)\s+setup\s+([-0-9.]+) ns \(TNS\s+[-0-9.]+\), hold\s+([-0-9.]+) ns", text, re.M):
        figures[name] = {"setup": float(setup), "hold": float(hold)}
    missing = [name for name in SCENES if name not in figures]
    if missing:
        raise ValueError(f"{path} lacks the scenes {', '.join(missing)}")
    return path, figures


def check_reference(args, level, reference, tally):
    # The extraction without fill must time as the finish stage did
    try:
        path, reported = finish_report(args, level)
    except (OSError, ValueError) as error:
        tally.judge(False, f"{level}: cannot read the finish stage's report: {error}")
        return
    for name, figures in reported.items():
        if name in reference:
            ours = reference[name]
        else:
            # The partition's report gives the worst of both corners
            ours = {check: min(reference[f"{name}_{corner}"][check] for corner in CORNERS)
                    for check in ("setup", "hold")}
        for check in ("setup", "hold"):
            difference = ours[check] - figures[check]
            tally.judge(abs(difference) <= args.tolerance,
                        f"{level} {name} {check} without fill {ours[check]:+.3f} ns, finish report "
                        f"{figures[check]:+.3f} ns ({path}), difference {difference:+.3f} ns")


def run_flat(args, variant, spefs, tally):
    # Time the chip flat with both levels' parasitics
    work = os.path.join(args.work, "flat", variant)
    os.makedirs(work, exist_ok=True)
    command = shlex.split(args.flat) + [
        "--work", work,
        "--top-netlist", os.path.join(args.top_build, "final.v"),
        "--top-spef", spefs[args.top],
        "--partition-netlist", os.path.join(args.partition_build, "final.v"),
        "--partition-spef", spefs[args.partition],
    ]
    print(f"flat {variant}: {' '.join(command[:1])} ...", flush=True)
    start = time.monotonic()
    status = stream(command, os.path.join(work, "check.log"),
                    shown=lambda line: "session took" in line or re.match(r"\d+ passed, \d+ failed", line))
    print(f"flat {variant}: took {time.monotonic() - start:.1f} s, the flat check's own exit code {status}",
          flush=True)
    figures = {}
    for name in SCENES:
        path = os.path.join(work, name, "figures.tsv")
        try:
            values = {}
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    values[fields[0]] = float(fields[1])
            figures[name] = {"setup": values["setup_wns"], "hold": values["hold_wns"]}
        except (OSError, ValueError, KeyError, IndexError) as error:
            tally.judge(False, f"flat {variant} {name}: cannot read the figures: {error}")
            return None
    return figures


def main():
    arguments = parse_arguments()
    tally = Tally()
    os.makedirs(arguments.work, exist_ok=True)
    levels = [arguments.partition, arguments.top]
    modes = dict(value.split("=", 1) for value in arguments.partition_mode)

    # Check the inputs
    inputs = [arguments.script, arguments.partition_gds, arguments.top_gds] + list(modes.values())
    for build in (arguments.partition_build, arguments.top_build):
        inputs += [os.path.join(build, name) for name in ("final.odb", "final.def", "final.v")]
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        tally.judge(False, f"input {path} is missing")
    if missing:
        print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
        return 1

    # Read the fill of both levels
    shapes = {}
    for level in levels:
        shapes[level] = read_fill(arguments, level, tally)
        if shapes[level] is None:
            print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
            return 1

    # Extract and time each level without fill and with it
    results = {}
    spefs = {}
    for variant in ("reference", "fill"):
        for level in levels:
            if level == arguments.partition:
                figures = {}
                for mode in MODES:
                    part, spef = run_session(arguments, level, variant, shapes[level] if variant == "fill" else None,
                                             tally, mode, modes[mode])
                    if part is None:
                        figures = None
                        break
                    figures.update(part)
                    if mode == MODES[0]:
                        spefs[(level, variant)] = spef
            else:
                figures, spef = run_session(arguments, level, variant, shapes[level] if variant == "fill" else None,
                                            tally)
                spefs[(level, variant)] = spef
            if figures is None:
                print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
                return 1
            results[(level, variant)] = figures

    # Time the partition with its own fill alone
    # The difference to the full fill is the share of the chip's fill over
    # the partition. It is reported and not judged.
    own, _ = run_session(arguments, arguments.partition, "own", os.path.join(arguments.work, arguments.partition,
                         "fill_own.txt"), tally, MODES[0], modes[MODES[0]])
    if own is None:
        print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
        return 1
    for corner in CORNERS:
        name = f"{MODES[0]}_{corner}"
        full = results[(arguments.partition, "fill")][name]["setup"]
        print(f"{arguments.partition} {name} setup with its own fill alone {own[name]['setup']:+.3f} ns, "
              f"with the chip's fill too {full:+.3f} ns, the chip's share {full - own[name]['setup']:+.3f} ns",
              flush=True)

    # Hold the reference to the finish stage and the fill to the extraction
    for level in levels:
        check_reference(arguments, level, results[(level, "reference")], tally)
        try:
            before = total_capacitance(spefs[(level, "reference")])
            after = total_capacitance(spefs[(level, "fill")])
        except (OSError, ValueError, KeyError) as error:
            tally.judge(False, f"{level}: cannot sum the capacitance: {error}")
            continue
        tally.judge(after > before, f"{level} net capacitance {before:.1f} pF without fill, {after:.1f} pF with it "
                                    f"({100 * (after / before - 1):+.1f}%)")

    # Time the chip flat with each set of parasitics
    for variant in ("reference", "fill"):
        figures = run_flat(arguments, variant, {level: spefs[(level, variant)] for level in levels}, tally)
        if figures is None:
            print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
            return 1
        results[("flat", variant)] = figures

    # Tabulate the change and hold the filled layout to zero slack
    rows = []
    for level in levels + ["flat"]:
        for name in SCENES:
            before = results[(level, "reference")][name]
            after = results[(level, "fill")][name]
            rows.append((level, *name.split("_"), before["setup"], after["setup"], before["hold"], after["hold"]))
            bar = arguments.setup_bar if name == "func_slow" else 0.0
            tally.judge(after["setup"] >= bar, f"{level} {name} setup WNS with fill {after['setup']:+.3f} ns, "
                                               f"at least {bar:+.3f} ns")
            tally.judge(after["hold"] >= 0, f"{level} {name} hold WNS with fill {after['hold']:+.3f} ns, "
                                            f"at least +0.000 ns")

    table = os.path.join(arguments.work, "fill_rc.tsv")
    header = ("level", "mode", "corner", "setup_no_fill", "setup_fill", "setup_change",
              "hold_no_fill", "hold_fill", "hold_change")
    with open(table, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for level, mode, corner, setup_before, setup_after, hold_before, hold_after in rows:
            values = [setup_before, setup_after, setup_after - setup_before,
                      hold_before, hold_after, hold_after - hold_before]
            handle.write("\t".join([level, mode, corner] + [f"{value:.4f}" for value in values]) + "\n")
    print(f"\nWorst slack in ns without fill, with it, and the change (written to {table})", flush=True)
    print(f"{'level':<14} {'mode':<6} {'corner':<6} {'setup':>8} {'filled':>8} {'change':>8}   "
          f"{'hold':>8} {'filled':>8} {'change':>8}")
    for level, mode, corner, setup_before, setup_after, hold_before, hold_after in rows:
        print(f"{level:<14} {mode:<6} {corner:<6} {setup_before:8.3f} {setup_after:8.3f} "
              f"{setup_after - setup_before:+8.3f}   {hold_before:8.3f} {hold_after:8.3f} "
              f"{hold_after - hold_before:+8.3f}")
    print(flush=True)

    print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
