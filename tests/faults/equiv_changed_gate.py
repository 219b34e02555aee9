# deliberate test bug
# Turns the OR-AND-invert gate in front of one write data register of the
# register bus master into an AND-OR-invert gate with the same pins, so one
# bit of the write data to a partition is wrong. The equivalence check of the
# top must fail on it.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Change the gate in front of one register of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default=r"u_reg_master\.reg_wdata\[1\]\$_DFFE_PN0P_",
                        help="regular expression of the register's instance name")
    parser.add_argument("--cell", default="sg13g2_o21ai_1")
    parser.add_argument("--new-cell", default="sg13g2_a21oi_1")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Find the data net of the register
    register = re.compile(r"^\s*sg13g2_\w+\s+\\?" + args.register + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(register.finditer(text))
    if len(matches) != 1:
        print(f"equiv_changed_gate: {len(matches)} instances match {args.register!r}, one expected")
        sys.exit(1)
    data = re.search(r"\.D\(\s*(\S+?)\s*\)", matches[0].group(1))
    if not data:
        print("equiv_changed_gate: the register has no D pin")
        sys.exit(1)
    net = data.group(1)

    # Swap the gate that drives it
    driver = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+(\S+)\s*\([^;]*?\.Y\(\s*" + re.escape(net)
                        + r"\s*\))", re.M)
    matches = list(driver.finditer(text))
    if len(matches) != 1:
        print(f"equiv_changed_gate: {len(matches)} cells of {args.cell} drive {net}, one expected")
        sys.exit(1)
    match = matches[0]
    indent, rest, name = match.groups()
    text = text[:match.start()] + indent + args.new_cell + rest + text[match.end():]

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"equiv_changed_gate: {name} ({args.cell}) on {net} is now {args.new_cell}")


if __name__ == "__main__":
    main()
