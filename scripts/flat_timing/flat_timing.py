#!/usr/bin/env python3
# Flat chip timing

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

FIGURES = [
    "unannotated",
    "setup_wns", "setup_tns", "setup_failing",
    "hold_wns", "hold_tns", "hold_failing",
    "into_setup", "into_hold", "out_setup", "out_hold",
    "internal_hold",
    "skew_pairs", "skew_unpaired", "skew_largest",
    "done",
]


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Time the chip flat, with the partition netlist and parasitics under each instance.")
    parser.add_argument("--run", required=True, help="command line of the timer, without the script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--skew-port", action="append", required=True, metavar="PATTERN")
    parser.add_argument("--skew-limit", type=float, required=True)
    return parser.parse_args()


def pairs(values):
    result = {}
    for value in values:
        name, _, path = value.partition("=")
        result.setdefault(name, []).append(path)
    return result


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


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"malformed line in {path}: {line.strip()}")
            name, value, detail = fields
            figures[name] = (float(value), detail)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return figures


def run_session(arguments, mode, sdc, corner, libraries, tally):
    label = f"{mode} {corner}"
    session = os.path.join(arguments.work, f"{mode}_{corner}")
    os.makedirs(session, exist_ok=True)
    figures_file = os.path.join(session, "figures.tsv")
    if os.path.exists(figures_file):
        os.remove(figures_file)
    environment = dict(os.environ)
    environment.update({
        "FLAT_SESSION": session,
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_SDC": sdc,
        "FLAT_LIBERTY": " ".join(libraries),
        "FLAT_INSTANCES": " ".join(arguments.instance),
        "FLAT_TOP_NETLIST": arguments.top_netlist,
        "FLAT_TOP_SPEF": arguments.top_spef,
        "FLAT_PARTITION_NETLIST": arguments.partition_netlist,
        "FLAT_PARTITION_SPEF": arguments.partition_spef,
        "FLAT_SKEW_PORTS": " ".join(arguments.skew_port),
    })
    command = shlex.split(arguments.run) + [arguments.script]
    print(f"{label}: {' '.join(command)}", flush=True)

    # Run the session, its progress lines to the console and all to its log
    start = time.monotonic()
    spef_warnings = 0
    with open(os.path.join(session, "session.log"), "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if re.match(r"\[WARNING \w+-\d+\] \S+\.spef:", line):
                spef_warnings += 1
            if line.startswith("[flat ") or "ERROR" in line or line.startswith("Error"):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
    seconds = time.monotonic() - start
    print(f"{label}: session took {seconds:.1f} s", flush=True)

    if status != 0:
        tally.judge(False, f"{label}: the session ended with exit code {status}, see {session}/session.log")
        return
    try:
        figures = read_figures(figures_file)
    except (OSError, ValueError) as error:
        tally.judge(False, f"{label}: cannot read the figures: {error}")
        return

    # Judge each figure
    # A net or pin of the parasitics that the netlist lacks shows that the
    # two come from different layouts.
    tally.judge(spef_warnings == 0, f"{label} parasitics that match no net or pin: {spef_warnings} warnings")
    value, detail = figures["unannotated"]
    tally.judge(value == 0, f"{label} loaded drivers without parasitics: {value:.0f} {detail}".rstrip())
    for check in ("setup", "hold"):
        wns = figures[f"{check}_wns"][0]
        tns = figures[f"{check}_tns"][0]
        failing = figures[f"{check}_failing"][0]
        tally.judge(wns >= 0 and failing == 0,
                    f"{label} {check} WNS {wns:+.3f} ns, TNS {tns:.3f} ns, {failing:.0f} failing endpoints")
    for direction, text in (("into", "top to partition"), ("out", "partition to top")):
        for check in ("setup", "hold"):
            value, detail = figures[f"{direction}_{check}"]
            tally.judge(value >= 0, f"{label} {text} {check} {value:+.3f} ns ({detail})")
    value, detail = figures["internal_hold"]
    tally.judge(value >= 0, f"{label} hold inside a partition {value:+.3f} ns ({detail})")
    count = figures["skew_pairs"][0]
    value, detail = figures["skew_unpaired"]
    tally.judge(count > 0 and value == 0,
                f"{label} port register pairs: {count:.0f}, ports without a pair: {value:.0f} {detail}".rstrip())
    value, detail = figures["skew_largest"]
    tally.judge(value <= arguments.skew_limit,
                f"{label} port register skew {value:.3f} ns against {arguments.skew_limit:.3f} ns ({detail})")


def main():
    arguments = parse_arguments()
    tally = Tally()
    modes = pairs(arguments.mode)
    corners = pairs(arguments.liberty)

    # Check the inputs
    inputs = [arguments.script, arguments.top_netlist, arguments.top_spef,
              arguments.partition_netlist, arguments.partition_spef]
    inputs += [sdc for files in modes.values() for sdc in files]
    inputs += [lib for files in corners.values() for lib in files]
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        tally.judge(False, f"input {path} is missing")

    if not missing:
        for mode, files in modes.items():
            for corner, libraries in corners.items():
                run_session(arguments, mode, files[0], corner, libraries, tally)

    print(f"{tally.passed} passed, {tally.failed} failed", flush=True)
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
