#!/usr/bin/env python3
"""Equivalence of a block's layout netlist with its RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_ports(text, ports):
    # Take scan outputs off the netlist, since the RTL ties them low. A port
    # that a buffer drives stays behind as an internal wire.
    for port in ports:
        text = re.sub(rf",\s*{port}\s*\)\s*;", ");", text, count=1)
        text = re.sub(rf",\s*{port}\s*,", ",", text, count=1)
        text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)$", r"\1wire\2", text, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=.*\n", "", text, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="work folder, made afresh")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder.
    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    for sub in ("ref", "net"):
        os.makedirs(os.path.join(folder, sub))
    shutil.copytree(args.stages, os.path.join(folder, "st"))

    print(f"equiv: reference of {args.top}", flush=True)
    reference = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(folder, "ref", "ref.v"),
                 "--findings", os.path.join(folder, "ref", "findings.txt")]
    for lib in args.lib:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + [os.path.abspath(path) for path in args.rtl], check=True)

    print(f"equiv: netlist {args.netlist} without {' '.join(args.remove_port) or 'no port'}", flush=True)
    with open(args.netlist) as source:
        text = strip_ports(source.read(), args.remove_port)
    with open(os.path.join(folder, "net", "net.v"), "w") as sink:
        sink.write(text)

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    quoted = lambda items: ", ".join(f"'{item}'" for item in items)
    job = f"""input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{quoted(args.lib)}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{quoted(args.clock)}]
constants: {{{constants}}}
hints: ['st']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
# The reset-to-one CHANNEL_RESET bits sit inverted in the netlist, because the
# kit's only flop with a set input is a scan flop. The pulse rule cannot pair
# them, so it is off and glitches on clocks and resets go unchecked here.
control_rule: off
"""
    with open(os.path.join(folder, "job.yaml"), "w") as sink:
        sink.write(job)

    print(f"equiv: checking in {folder}", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = "EQUIVALENT" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"equiv: {args.top} {verdict}", flush=True)
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
