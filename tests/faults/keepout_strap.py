# deliberate test bug
# Draws one VDD TopMetal1 strap, 4 um wide, 100 um into the keep-out from
# its north edge, as a grid strap carried on too far would lie. With --gds
# the strap goes into a copy of the chip layout, else into a copy of the
# DEF. The floorplan check and the keep-out check of the layout must fail.

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
WIDTH_UM = 4.0
DEPTH_UM = 100.0
TOPMETAL1 = (126, 0)


def keepout(text):
    """Database units and the rectangle that blocks every routing layer in a DEF."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section is None:
        sys.exit("keepout_strap: the DEF has no blockages")
    by_rect = {}
    for layer, *rect in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        by_rect.setdefault(tuple(int(v) for v in rect), set()).add(layer)
    found = [rect for rect, layers in by_rect.items() if set(ROUTING_LAYERS) <= layers]
    if len(found) != 1:
        sys.exit(f"keepout_strap: {len(found)} rectangles block every routing layer, one expected")
    return units, found[0]


def main():
    parser = argparse.ArgumentParser(description="Draw a grid strap into the chip's keep-out.")
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF with the keep-out's blockages")
    parser.add_argument("--gds", help="chip layout to draw into instead of the DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_path, encoding="utf-8") as handle:
        text = handle.read()
    units, (x1, y1, x2, y2) = keepout(text)
    x = (x1 + x2) // 2
    half = round(WIDTH_UM * units / 2)
    bottom = y2 - round(DEPTH_UM * units)

    if args.gds:
        # Draw it on TopMetal1 in the top cell of the layout
        import klayout.db as db

        layout = db.Layout()
        layout.read(args.gds)
        scale = 1.0 / (units * layout.dbu)
        box = db.Box(round((x - half) * scale), round(bottom * scale), round((x + half) * scale), round(y2 * scale))
        layout.top_cell().shapes(layout.layer(*TOPMETAL1)).insert(box)
        layout.write(args.out)
    else:
        # Add it to the special wiring of VDD, after the line that opens its routing
        lines = text.split("\n")
        start = next((number for number, line in enumerate(lines) if line.startswith("SPECIALNETS")), len(lines))
        net = next((number for number in range(start, len(lines)) if re.match(r"^\s*- VDD ", lines[number])), None)
        routed = None
        for number in range(net + 1 if net is not None else len(lines), len(lines)):
            if re.match(r"^\s*- ", lines[number]) or lines[number].startswith("END SPECIALNETS"):
                break
            if "+ ROUTED" in lines[number]:
                routed = number
                break
        if routed is None:
            sys.exit("keepout_strap: the DEF has no routed VDD special net")
        lines.insert(routed + 1, f"      NEW TopMetal1 {2 * half} + SHAPE STRIPE ( {x} {bottom} ) ( {x} {y2} )")
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
    print(f"keepout_strap: wrote {args.out} with a VDD TopMetal1 strap from ({x / units:.3f}, {bottom / units:.3f}) "
          f"to ({x / units:.3f}, {y2 / units:.3f}) um in the keep-out")


if __name__ == "__main__":
    main()
