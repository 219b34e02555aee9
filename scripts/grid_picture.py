#!/usr/bin/env python3
# Grid picture of a layout window

import argparse

import klayout.db as db
import klayout.lay as lay

# Layers drawn, by GDS layer and datatype, with their colours
LAYERS = [
    ((67, 0), 0x40C040, "Metal5"),
    ((126, 0), 0x3080FF, "TopMetal1"),
    ((134, 0), 0xFF6040, "TopMetal2"),
    ((133, 0), 0x202020, "TopVia2"),
]


def render(gds, box, width):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for (number, datatype), colour, _ in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.zoom_box(box)
    return view.get_pixels(width, int(width * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser(description="draw the grid layers of one window of each layout, one above the other")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts, drawn top to bottom")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Draw each layout, then stack them
    box = db.DBox(*args.box)
    images = []
    for gds in args.gds:
        print(f"grid_picture: drawing {gds}")
        images.append(render(gds, box, args.width))
    height = sum(image.height() for image in images)
    sheet = lay.PixelBuffer(args.width, height)
    top = 0
    for image in images:
        for y in range(image.height()):
            for x in range(image.width()):
                sheet.set_pixel(x, top + y, image.pixel(x, y))
        top += image.height()
    sheet.write_png(args.out)
    print(f"grid_picture: wrote {args.out}, layers " + ", ".join(name for _, _, name in LAYERS))


if __name__ == "__main__":
    main()
