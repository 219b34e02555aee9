#!/usr/bin/env python3
"""Equivalence of a block's layout netlist with its RTL"""

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

INSTANCE = r"^[ \t]*{cell}\s+(\\\S+|\S+)\s*\(([^;]*)\)\s*;[ \t]*\n"
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def strip_ports(text, ports):
    # Take scan outputs off the netlist, since the RTL ties them low. A port
    # that a buffer drives stays behind as an internal wire.
    for port in ports:
        text = re.sub(rf",\s*{port}\s*\)\s*;", ");", text, count=1)
        text = re.sub(rf",\s*{port}\s*,", ",", text, count=1)
        text = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{port}\s*;)$", r"\1wire\2", text, flags=re.M)
        text = re.sub(rf"^\s*assign\s+{port}(\[\d+\])?\s*=.*\n", "", text, flags=re.M)
    return text


def net_name(text):
    # An escaped name ends at white space, so keep one after it.
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def pin_function(libraries, cell, pin):
    for path in libraries:
        with open(path) as source:
            text = source.read()
        start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text)
        if not start:
            continue
        body = text[start.end():block_end(text, start.end())]
        pin_start = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", body)
        if not pin_start:
            return None
        pin_body = body[pin_start.end():block_end(body, pin_start.end())]
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
        if not function or re.search(r"\bthree_state\s*:", pin_body):
            return None
        return function.group(1).strip()
    return None


def block_end(text, position):
    depth = 1
    for index in range(position, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def pads_as_buffers(text, pads, where):
    # Replace each pad instance by an assign from its input pin to its output
    # pin, and return the text with the names of the instances replaced.
    names = set()
    for cell, input_pin, output_pin in pads:
        def replace(match):
            pins = {pin: net for pin, net in CONNECTION.findall(match.group(2))}
            if set(pins) != {input_pin, output_pin} or not all(pins[pin].strip() for pin in pins):
                sys.exit(f"equiv: {where}: pad {match.group(1)} ({cell}) has pins {sorted(pins)}, "
                         f"expected {input_pin} and {output_pin} alone, both connected")
            names.add(match.group(1).strip())
            return f"  assign {net_name(pins[output_pin])} = {net_name(pins[input_pin])};\n"
        text = re.sub(INSTANCE.format(cell=re.escape(cell)), replace, text, flags=re.M)
    return text, names


def rewrite(path, change):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    text = change(text)
    with opener(path, "wt") as sink:
        sink.write(text)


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
    parser.add_argument("--drop-cell", action="append", default=[], help="physical cell without a function")
    parser.add_argument("--tie-pin", action="append", default=[], help="PIN=VALUE on every instance, in both designs")
    parser.add_argument("--pad-cell", action="append", default=[],
                        help="CELL:INPUT:OUTPUT, a pad read as the buffer that its library function gives")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()

    # Libraries are read from the checker's own folder, which refuses links.
    args.lib = [os.path.realpath(lib) for lib in args.lib]

    # Accept a pad only where the library makes its output a plain copy of
    # its input, never enabled, so that the assign says what the cell does.
    pads = []
    for item in args.pad_cell:
        cell, input_pin, output_pin = item.split(":")
        function = pin_function(args.lib, cell, output_pin)
        if function != input_pin:
            sys.exit(f"equiv: the libraries give {cell}.{output_pin} {function!r} as function, not {input_pin!r}")
        pads.append((cell, input_pin, output_pin))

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

    # Tie the scan inputs of hardened blocks in both designs. This lets off
    # the compare points at those pins, where the chains and the RTL feed
    # them differently. It is safe while scan enable is held low here and in
    # the block's own check, which then proves that the block's outputs never
    # depend on its scan inputs.
    def tie_pins(text):
        for item in args.tie_pin:
            pin, value = item.split("=", 1)
            text = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", text)
        return text

    # Read the signal pads as buffers in both designs and in the stages. The
    # checker takes pad cells for boxes, whose outputs are free, so a
    # constant held at a chip input would stop at its pad and never reach
    # the core. Nothing is let off, since the library gives the same function.
    pad_names = {}

    def golden_change(text):
        text, pad_names["golden"] = pads_as_buffers(tie_pins(text), pads, "golden")
        return text

    rewrite(os.path.join(folder, "ref", "ref.v"), golden_change)
    if pads:
        for root, _, files in os.walk(os.path.join(folder, "st")):
            for name in files:
                if name.endswith((".v", ".v.gz")):
                    rewrite(os.path.join(root, name), lambda text: pads_as_buffers(text, pads, name)[0])

    print(f"equiv: netlist {args.netlist} without {' '.join(args.remove_port) or 'no port'}", flush=True)
    with open(args.netlist) as source:
        text = tie_pins(strip_ports(source.read(), args.remove_port))
    text, pad_names["candidate"] = pads_as_buffers(text, pads, "candidate")

    # A pad that one design lacks would no longer show once pads are wires.
    if pad_names["golden"] != pad_names["candidate"]:
        only_golden = sorted(pad_names["golden"] - pad_names["candidate"])
        only_candidate = sorted(pad_names["candidate"] - pad_names["golden"])
        sys.exit(f"equiv: pads differ, golden alone: {only_golden}, candidate alone: {only_candidate}")
    if pads:
        print(f"equiv: {len(pad_names['candidate'])} pads read as buffers in both designs", flush=True)

    # Drop bond pads and other cells that have a layout but no function.
    # They only load a port, so nothing that is compared rests on them.
    for cell in args.drop_cell:
        text = re.sub(rf"^\s*{cell}\s+\S+\s*\([^;]*\);\n", "", text, flags=re.M)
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

    # Name the points at which the designs differ
    report_file = os.path.join(folder, "report.json")
    if result.returncode != 0 and os.path.exists(report_file):
        with open(report_file) as source:
            report = json.load(source)
        for difference in report.get("comparison", {}).get("differences", []):
            print(f"equiv: {args.top} differs at {difference['golden']} in frame {difference['frames']}", flush=True)
    verdict = "EQUIVALENT" if result.returncode == 0 else f"FAILED (exit {result.returncode})"
    print(f"equiv: {args.top} {verdict}", flush=True)
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
