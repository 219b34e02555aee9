#!/usr/bin/env python3
# Chip Liberty supplies

import argparse
import os
import re
import sys

VOLTAGE_MAP = re.compile(r'^(\s*)voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+0-9.eE]+)\s*\)\s*;', re.MULTILINE)
NOMINAL_VOLTAGE = re.compile(r'^\s*nom_voltage\s*:\s*([-+0-9.eE]+)\s*;', re.MULTILINE)
PIN_DIRECTION = re.compile(r'^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\n(\s*)direction\s*:\s*(\w+)\s*;\n', re.MULTILINE)

# Supplies of the chip and the kit's names for them in the I/O library
SUPPLIES = {"IOVDD": "iovdd", "IOVSS": "iovss", "VDD": "vdd", "VSS": "vss"}
PG_TYPES = {"IOVDD": "primary_power", "IOVSS": "primary_ground", "VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def voltages(text, path):
    found = {}
    for match in VOLTAGE_MAP.finditer(text):
        name = match.group(2)
        if name in found:
            fail(f"{path} maps {name} twice")
        found[name] = float(match.group(3))
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Give the chip Liberty's I/O supplies the voltage of the I/O library of its corner")
    parser.add_argument("--model", required=True, help="chip Liberty as the timing model writer wrote it")
    parser.add_argument("--io-liberty", required=True, help="the kit's I/O library that the model was timed with")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the I/O library's supplies
    with open(arguments.io_liberty) as handle:
        io_text = handle.read()
    io_map = {name.lower(): value for name, value in voltages(io_text, arguments.io_liberty).items()}
    for kit_name in SUPPLIES.values():
        if kit_name not in io_map:
            fail(f"{arguments.io_liberty} has no voltage_map of {kit_name}")
    print(f"I/O library {arguments.io_liberty}: " +
          ", ".join(f"{name} {io_map[name]:g} V" for name in SUPPLIES.values()), flush=True)

    # Check the writer's supplies
    with open(arguments.model) as handle:
        text = handle.read()
    model_map = voltages(text, arguments.model)
    if sorted(model_map) != sorted(SUPPLIES):
        fail(f"{arguments.model} maps {', '.join(sorted(model_map)) or 'no supply'}, "
             f"not exactly {', '.join(sorted(SUPPLIES))}")
    nominal = NOMINAL_VOLTAGE.findall(text)
    if len(nominal) != 1:
        fail(f"{arguments.model} has {len(nominal)} nom_voltage lines, not one")
    core = float(nominal[0])
    if abs(core - io_map["vdd"]) > 1e-6 or abs(model_map["VDD"] - core) > 1e-6:
        fail(f"{arguments.model}: nom_voltage {core:g} V and VDD {model_map['VDD']:g} V are not "
             f"the I/O library's core voltage {io_map['vdd']:g} V, so the model is of another corner")
    for name, pg_type in PG_TYPES.items():
        group = re.compile(r'pg_pin\s*\(\s*"?%s"?\s*\)\s*\{\s*pg_type\s*:\s*%s\s*;\s*voltage_name\s*:\s*"?%s"?\s*;'
                           % (name, pg_type, name))
        if len(group.findall(text)) != 1:
            fail(f"{arguments.model} has no single pg_pin {name} of type {pg_type} on voltage {name}")

    # Set each supply to the I/O library's voltage
    def replace(match):
        name = match.group(2)
        return f'{match.group(1)}voltage_map("{name}", {io_map[SUPPLIES[name]]:.2f});'

    text = VOLTAGE_MAP.sub(replace, text)
    for name in SUPPLIES:
        print(f"{name}: {model_map[name]:g} V as written, {io_map[SUPPLIES[name]]:g} V now", flush=True)

    # Relate every signal pin to the pad supplies
    # Every port of the chip is the bond pad of an I/O cell, whose pad pin
    # the I/O library relates to iovdd and iovss.
    if re.search(r'related_(power|ground)_pin', text):
        fail(f"{arguments.model} already relates pins to supplies, so the writer has changed")

    def relate(match):
        indent = match.group(3)
        return (match.group(0) + f'{indent}related_power_pin : "IOVDD";\n'
                f'{indent}related_ground_pin : "IOVSS";\n')

    text, pins = PIN_DIRECTION.subn(relate, text)
    declared = len(re.findall(r'^\s*pin\s*\(', text, re.MULTILINE))
    if pins == 0 or pins != declared:
        fail(f"{arguments.model}: {pins} of {declared} pin groups open with their direction")
    print(f"{pins} signal pins related to IOVDD and IOVSS", flush=True)

    # Say where the supplies come from, below the writer's own first line
    first, _, rest = text.partition("\n")
    note = f"/* IOVDD and IOVSS set from {os.path.basename(arguments.io_liberty)} by scripts/handoff/liberty_supplies.py */"
    with open(arguments.out, "w") as handle:
        handle.write(f"{first}\n{note}\n{rest}")
    print(f"{arguments.out} written", flush=True)


if __name__ == "__main__":
    main()
