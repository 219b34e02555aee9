# deliberate test bug
# Adds a register in front of the epoch replica of one channel, so that
# channel's dumps load one cycle late. The epoch stage check must fail on it.

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Add one epoch stage to one channel of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--replica", default=r"g_chan\[3\]\.u_chan\.u_epoch\.epoch_replica",
                        help="regular expression of the replica register's instance name")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    # Find the replica's instance
    pattern = re.compile(r"^([ \t]*)(sg13g2_s?dfrbpq?_\d+)\s+(\\?\S*" + args.replica + r"\S*)\s*\((.*?)\);",
                         re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        print(f"epoch_extra_stage: {len(matches)} instances match {args.replica!r}, one expected")
        sys.exit(1)
    match = matches[0]
    indent, _, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
    for pin in ("CLK", "D", "RESET_B"):
        if pin not in pins:
            print(f"epoch_extra_stage: {name} has no pin {pin}")
            sys.exit(1)

    # Put a new register between the replica and its data input
    extra = [
        f"{indent}wire epoch_extra_stage_q;",
        f"{indent}sg13g2_dfrbpq_1 epoch_extra_stage (",
        f"{indent}  .Q(epoch_extra_stage_q),",
        f"{indent}  .CLK({pins['CLK']} ),",
        f"{indent}  .D({pins['D']} ),",
        f"{indent}  .RESET_B({pins['RESET_B']} )",
        f"{indent});",
    ]
    data = re.escape(pins["D"])
    new_body, count = re.subn(r"\.D\(\s*" + data + r"\s*\)", ".D(epoch_extra_stage_q)", body)
    if count != 1:
        print(f"epoch_extra_stage: cannot rewire the data pin of {name}")
        sys.exit(1)
    replica = match.group(0).replace(body, new_body)
    text = text[:match.start()] + "\n".join(extra) + "\n" + replica + text[match.end():]

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"epoch_extra_stage: {name.lstrip(chr(92))} now takes the strobe one register later")


if __name__ == "__main__":
    main()
