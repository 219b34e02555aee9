# deliberate test bug
# Copies a chip Liberty with the late clock-to-out delays of one output
# scaled, as a model written at the wrong load or corner would hold them.
# The pad arc comparison must report that arc.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale the late clock-to-out tables of one pin of a chip Liberty.")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", default="spi_miso")
    parser.add_argument("--scale", type=float, default=1.1)
    args = parser.parse_args()

    with open(args.liberty, encoding="utf-8") as handle:
        text = handle.read()

    # Find the pin's timing groups up to the next pin
    start = re.search(r'^\s*pin\s*\(\s*"?' + re.escape(args.pin) + r'"?\s*\)\s*\{', text, re.M)
    if not start:
        print(f"liberty_scaled_arc: no pin {args.pin} in {args.liberty}")
        sys.exit(1)
    following = re.compile(r"^\s*(pin|bus)\s*\(", re.M).search(text, start.end())
    end = following.start() if following else len(text)
    body = text[start.end():end]

    # Scale the delay tables of the late group, the one without an sdf_cond
    groups = list(re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s{6}\}", body, re.S))
    late = [group for group in groups if "rising_edge" in group.group(1) and "sdf_cond" not in group.group(1)]
    if len(late) != 1:
        print(f"liberty_scaled_arc: {len(late)} late rising_edge groups on {args.pin}, one expected")
        sys.exit(1)
    group = late[0]
    tables = 0

    def scale_table(match):
        nonlocal tables
        tables += 1
        scaled = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group(0)) * args.scale:.5f}",
                        match.group(2))
        return match.group(1) + scaled + match.group(3)

    changed = re.sub(r"(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)", scale_table,
                     group.group(0), flags=re.S)
    if tables == 0:
        print(f"liberty_scaled_arc: the late group of {args.pin} has no delay table")
        sys.exit(1)
    body = body[:group.start()] + changed + body[group.end():]

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text[:start.end()] + body + text[end:])
    print(f"wrote {args.output} with {tables} delay tables of {args.pin} scaled by {args.scale:g}")


if __name__ == "__main__":
    main()
