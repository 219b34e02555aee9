#!/usr/bin/env python3
# ECO picture

import argparse
import fnmatch
import re
import subprocess
import sys


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    if die is None:
        sys.exit(f"eco_picture: no DIEAREA in {path}")
    return die, cells


def main():
    parser = argparse.ArgumentParser(description="Draw the die, the macros of the given LEF files and the cells "
                                     "that match a pattern, from a DEF, as SVG and PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--mark", action="append", required=True, help="name pattern of a new cell")
    parser.add_argument("--size", type=int, default=640, help="longer side in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    (width, height), cells = read_def(args.def_file)
    scale = args.size / max(width, height)
    print(f"eco_picture: die {width:.1f} x {height:.1f} um, {len(cells)} cells")

    # Draw the outline, the macros and the marked cells
    shapes = []
    marked = 0
    for name, master, x, y, orient in cells:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.mark):
            marked += 1
            shapes.append(f'<rect x="{x * scale - 2:.1f}" y="{(height - y) * scale - 2:.1f}" '
                          'width="4" height="4" fill="#e02020"/>')
            continue
        if master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        shapes.append(f'<rect x="{x * scale:.1f}" y="{(height - y - cell_height) * scale:.1f}" '
                      f'width="{cell_width * scale:.1f}" height="{cell_height * scale:.1f}" '
                      f'fill="#b0b0b0" stroke="#606060" stroke-width="0.5"/>')
    picture_width = width * scale
    picture_height = height * scale
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{picture_width:.0f}" height="{picture_height:.0f}">',
           f'<rect x="0" y="0" width="{picture_width:.0f}" height="{picture_height:.0f}" fill="white"/>',
           f'<rect x="0.5" y="0.5" width="{picture_width - 1:.1f}" height="{picture_height - 1:.1f}" '
           'fill="#f4f4f4" stroke="black"/>']
    svg += shapes
    svg.append("</svg>")
    svg_path = args.out.rsplit(".", 1)[0] + ".svg"
    with open(svg_path, "w") as handle:
        handle.write("\n".join(svg) + "\n")
    subprocess.run(["convert", svg_path, args.out], check=True)
    print(f"eco_picture: {marked} cells marked, wrote {args.out}")
    if marked == 0:
        sys.exit("eco_picture: no cell matches the patterns")


if __name__ == "__main__":
    main()
