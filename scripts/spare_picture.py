#!/usr/bin/env python3
"""Picture of a level's placement with its spare clusters"""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slice_targets import EXCLUDED, read_components, read_sizes  # noqa: E402

# Layers drawn, bottom first: (layer, colour, name)
LAYERS = [
    (1, 0xd8d8d8, "standard cells"),
    (2, 0x7a5230, "memories"),
    (3, 0x5b7bd5, "partitions"),
    (4, 0xd62020, "spare clusters"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this part of the level (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(sorted(Path(args.lef_dir).glob("*.lef")) + [Path(p) for p in args.extra_lef])
    components = read_components(args.def_file)
    print(f"picture: {len(components)} components of {args.def_file}", flush=True)

    # Draw every placed instance as its outline
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {number: layout.layer(number, 0) for number, colour, name in LAYERS}
    spares = 0
    for name, master, x, y, orientation in components:
        if master not in sizes or EXCLUDED.match(master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            layer = 4
            spares += 1
        elif master == "emt_way":
            layer = 3
        elif master.startswith("fake"):
            layer = 2
        else:
            layer = 1
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))
    if spares == 0:
        sys.exit("FAIL: no spare cell in the layout")

    # Render the layers in plain colours
    view = lay.LayoutView(True)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 1 if number == 4 else 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.cellview(index).cell = top
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    box = top.dbbox() if args.window is None else db.DBox(*args.window)
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {spares} spare cells drawn, wrote {args.out} ({args.width} x {height})", flush=True)


if __name__ == "__main__":
    main()
