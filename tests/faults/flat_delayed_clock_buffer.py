# deliberate test bug
# Turns the clock buffer in front of one beam port register into a delay
# cell, so that the port register is clocked late against the replica
# register in the arm. The flat timing check must report the skew.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Delay the clock of one port register of a partition netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default=r"beam_data_q\[0\]\$_DFF_PN0_",
                        help="regular expression of the port register's instance name")
    parser.add_argument("--delay-cell", default="sg13g2_dlygate4sd3_1")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Find the clock net of the port register
    register = re.compile(r"^\s*sg13g2_\w+\s+\\?" + args.register + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(register.finditer(text))
    if len(matches) != 1:
        print(f"flat_delayed_clock_buffer: {len(matches)} instances match {args.register!r}, one expected")
        sys.exit(1)
    clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", matches[0].group(1))
    if not clock:
        print("flat_delayed_clock_buffer: the register has no CLK pin")
        sys.exit(1)
    net = clock.group(1)

    # Swap the buffer that drives it for the delay cell, whose pins are named alike
    # The netlist writer puts the pins in any order, so the whole pin list is searched.
    driver = re.compile(r"^(\s*)(sg13g2_buf_\d+)(\s+(\S+)\s*\([^;]*?\.X\(\s*" + re.escape(net) + r"\s*\))", re.M | re.S)
    matches = list(driver.finditer(text))
    if len(matches) != 1:
        print(f"flat_delayed_clock_buffer: {len(matches)} buffers drive {net}, one expected")
        sys.exit(1)
    match = matches[0]
    indent, cell, rest, name = match.groups()
    text = text[:match.start()] + indent + args.delay_cell + rest + text[match.end():]

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"flat_delayed_clock_buffer: {name} ({cell}) on {net} is now {args.delay_cell}")


if __name__ == "__main__":
    main()
