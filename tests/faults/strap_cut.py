# deliberate test bug
# Cuts one TopMetal2 strap out of the chip grid of a top DEF: the one that
# is the only TopMetal2 strap of the most TopMetal1 straps of its net. Those
# straps are then left without a joint, and the strap joint check must fail.

import argparse
import re
import sys

NETS = ("VDD", "VSS")
PATH = re.compile(r"^\s*(NEW|\+ ROUTED) (TopMetal[12]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$")


def net_spans(lines):
    """First and last line of each supply net's statement in SPECIALNETS."""
    spans = {}
    start = next((number for number, line in enumerate(lines) if line.startswith("SPECIALNETS")), None)
    if start is None:
        return spans
    current = None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("END SPECIALNETS"):
            break
        if match := re.match(r"^\s*- (\S+) ", line):
            current = match[1] if match[1] in NETS else None
            if current:
                spans[current] = [number, number]
        if current:
            spans[current][1] = number
    return spans


def rectangle(match):
    """The box of a two-point path, its width taken across it."""
    half = int(match[3]) // 2
    x1, y1 = int(match[4]), int(match[5])
    x2 = x1 if match[6] == "*" else int(match[6])
    y2 = y1 if match[7] == "*" else int(match[7])
    if y1 == y2:
        return min(x1, x2), y1 - half, max(x1, x2), y1 + half
    return x1 - half, min(y1, y2), x1 + half, max(y1, y2)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Cut one TopMetal2 strap out of a top DEF.")
    parser.add_argument("layout")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.layout, encoding="utf-8") as handle:
        lines = handle.read().split("\n")

    # Find the strap whose loss leaves the most TopMetal1 straps unjoined
    best = None
    for net, (first, last) in net_spans(lines).items():
        straps, chip_straps = [], []
        for number in range(first, last + 1):
            match = PATH.match(lines[number])
            if not match:
                continue
            box = rectangle(match)
            if match[2] == "TopMetal1" and box[3] - box[1] > box[2] - box[0]:
                straps.append(box)
            elif match[2] == "TopMetal2" and match[1] == "NEW" and box[2] - box[0] > box[3] - box[1]:
                chip_straps.append((number, box))
        sole = {}
        for strap in straps:
            joints = [number for number, box in chip_straps if overlap(strap, box)]
            if len(joints) == 1:
                sole[joints[0]] = sole.get(joints[0], 0) + 1
        for number, count in sole.items():
            if best is None or count > best[2]:
                best = (net, number, count)
    if best is None:
        print("strap_cut: no TopMetal2 strap is the only joint of a TopMetal1 strap")
        sys.exit(1)

    # Cut it out
    net, number, count = best
    text = lines[number].strip()
    del lines[number]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"strap_cut: {net} strap '{text}' cut out, the only TopMetal2 strap of {count} TopMetal1 straps")


if __name__ == "__main__":
    main()
