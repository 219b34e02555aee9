#!/usr/bin/env python3
"""Cell counts of a flat netlist"""

import argparse
import collections
import re
import sys

AREA = re.compile(r"\barea\s*:\s*([\d.]+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        # Take the first area statement after each cell header
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            found = AREA.search(text, match.end())
            if found:
                areas[match.group(1)] = float(found.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    counts = collections.Counter(
        master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS
    )
    if not counts:
        sys.exit(f"count_cells: no cell instances in {args.netlist}")
    areas = liberty_areas(args.liberty)

    def area(masters):
        return sum(counts[m] * areas.get(m, 0.0) for m in masters)

    buffers = [m for m in counts if re.match(r"sg13g2_buf_\d+$", m)]
    registers = [m for m in counts if re.match(r"sg13g2_s?dfrbpq?_\d+$", m)]
    macros = [m for m in counts if not m.startswith("sg13g2_")]
    cells = [m for m in counts if m not in macros]
    total = sum(counts[m] for m in cells)
    buffered = sum(counts[m] for m in buffers)

    rows = [
        ("standard cells", total, area(cells)),
        ("buffers", buffered, area(buffers)),
        ("cells without buffers", total - buffered, area(cells) - area(buffers)),
        ("registers", sum(counts[m] for m in registers), area(registers)),
        ("macros", sum(counts[m] for m in macros), area(macros)),
    ]
    print(f"{'':24s} {'count':>8s} {'area um2':>12s}")
    for name, count, size in rows:
        print(f"{name:24s} {count:8d} {size:12.0f}")
    print()
    for master in sorted(counts):
        print(f"  {master:36s} {counts[master]:8d}")


if __name__ == "__main__":
    main()
