#!/usr/bin/env python3
"""Picture of the hub around the top's clock root"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slice_targets import EXCLUDED, read_components, read_sizes  # noqa: E402

# Layers drawn, bottom first: (layer, colour, name)
LAYERS = [
    (1, 0xc8c8c8, "standard cells"),
    (2, 0x7a5230, "memories and partitions"),
    (3, 0x2060d0, "placement blockages"),
    (4, 0xd62020, "trunk cells at the root"),
    (5, 0xf0a000, "gcells over capacity"),
]
TRUNK = re.compile(r"^clock_(root_buffer|branch_buffer|arm_\w+_head_buffer|delay_buffer_\d+)$")
GCELL = 0.57


def read_blockages(def_path):
    """Return the boxes of the DEF's placement blockages in microns."""
    boxes = []
    units = 1000.0
    text = Path(def_path).read_text()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = float(match.group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                boxes.append(tuple(int(value) / units for value in (x0, y0, x1, y1)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--window", type=float, nargs=4, default=[150.0, 40.0, 200.0, 80.0],
                        metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--overflow", default="",
                        help="the global route check's error line, whose gcells are marked")
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(sorted(Path(args.lef_dir).glob("*.lef")) + [Path(p) for p in args.extra_lef])
    components = read_components(args.def_file)
    print(f"root picture: {len(components)} components of {args.def_file}", flush=True)

    # Draw the instances, the blockages and the overflowed gcells
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("hub")
    layers = {number: layout.layer(number, 0) for number, colour, name in LAYERS}
    trunk = 0
    for name, master, x, y, orientation in components:
        if master not in sizes or EXCLUDED.match(master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if TRUNK.match(name):
            layer = 4
            trunk += 1
        elif master == "emt_way" or master.startswith("fake"):
            layer = 2
        else:
            layer = 1
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))
    blockages = read_blockages(args.def_file)
    for box in blockages:
        top.shapes(layers[3]).insert(db.DBox(*box))
    marks = re.findall(r"M\d \((-?[\d.]+), (-?[\d.]+)\)", args.overflow)
    for x, y in marks:
        top.shapes(layers[5]).insert(db.DBox(float(x), float(y), float(x) + GCELL, float(y) + GCELL))
    if trunk == 0:
        sys.exit("FAIL: no trunk cell at the root in the layout")

    # Render the layers in plain colours, blockages and marks as frames
    view = lay.LayoutView(True)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if number == 3 else 0
        props.width = 2 if number in (3, 5) else 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.cellview(index).cell = top
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    box = db.DBox(*args.window)
    view.zoom_box(box)
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"root picture: {trunk} trunk cells, {len(blockages)} blockage boxes, {len(marks)} gcells marked, "
          f"wrote {args.out} ({args.width} x {height})", flush=True)


if __name__ == "__main__":
    main()
