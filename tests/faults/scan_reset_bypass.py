# deliberate test bug
# Takes the test-mode bypass away from one reset source of a netlist: the
# select of the named bypass multiplexer is tied low, so in test mode the
# reset comes from the synchronizer, soft-reset bit or spi_cs_n gate behind it
# instead of from rst_n. The scan shift check must fail on it.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Remove the test-mode bypass of one reset source.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="bypass multiplexer, as named in the netlist")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Find the multiplexer and its select pin
    header = re.search(r"^\s*sg13g2_mux2_\d+\s+\\?" + re.escape(args.instance) + r"\s+\(", text, re.M)
    if header is None:
        print(f"scan_reset_bypass: no multiplexer {args.instance} in {args.netlist}")
        sys.exit(1)
    end = text.index(");", header.end())
    select = re.compile(r"\.S\(\s*([^)]*?)\s*\)").search(text, header.end(), end)
    if select is None:
        print(f"scan_reset_bypass: {args.instance} has no select pin")
        sys.exit(1)
    text = text[:select.start()] + ".S(1'b0)" + text[select.end():]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"scan_reset_bypass: select of {args.instance} tied low, it was {select.group(1)}")


if __name__ == "__main__":
    main()
