# deliberate test bug
# Ties the scan input of one flop in the middle of a stitched netlist low, so
# one chain is cut there. The scan shift check must fail on it.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Cut one scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Find the scan inputs that are joined to a net
    connections = [match for match in re.finditer(r"\.SCD\(\s*([^)]*?)\s*\)", text)
                   if not re.fullmatch(r"1'b[01]", match.group(1))]
    if not connections:
        print("scan_broken_chain: no stitched scan input in the netlist")
        sys.exit(1)

    # Cut the middle one
    middle = connections[len(connections) // 2]
    headers = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text[max(0, middle.start() - 2000):middle.start()], re.M)
    text = text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():]
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    name = headers[-1].lstrip("\\") if headers else "a flop"
    print(f"scan_broken_chain: scan input of {name} tied low, it was {middle.group(1)}")


if __name__ == "__main__":
    main()
