#!/usr/bin/env python3
"""Picture of a metal-only ECO: the spares it took and the wires it routed"""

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
    (1, 0xe0e0e0, "standard cells"),
    (2, 0xf2b8b8, "free spares"),
    (3, 0xd62020, "taken spares"),
    (10, 0x2f7ed8, "wires of the base's nets routed again"),
    (11, 0x1a9e3a, "wires of new nets"),
]
WIRE_HALF_WIDTH = 0.02


def read_wires(def_path, nets, units=1000.0):
    """Return {net: [(x0, y0, x1, y1)]} of the routed segments of the named nets."""
    wires = {net: [] for net in nets}
    in_nets = False
    statement = ""
    with open(def_path) as design:
        for line in design:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if len(fields) < 2 or fields[1] not in wires:
                continue
            text = " ".join(fields)
            for part in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
                last = None
                for x_text, y_text in points:
                    x = last[0] if x_text == "*" else int(x_text) / units
                    y = last[1] if y_text == "*" else int(y_text) / units
                    if last is not None:
                        wires[fields[1]].append((last[0], last[1], x, y))
                    last = (x, y)
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--summary", required=True, help="the ECO stage's 6_eco.txt")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--extra-lef", action="append", default=[])
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the spares taken and the nets routed again
    taken, nets = set(), []
    for line in Path(args.summary).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "spare":
            taken.add(fields[1])
        elif fields and fields[0] == "net":
            nets.append(fields[1])
    if not taken or not nets:
        sys.exit(f"FAIL: {args.summary} names no spare or no net")

    sizes = read_sizes(sorted(Path(args.lef_dir).glob("*.lef")) + [Path(p) for p in args.extra_lef])
    components = read_components(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {number: layout.layer(number, 0) for number, colour, name in LAYERS}
    window = db.DBox(*args.window)
    found = set()
    for name, master, x, y, orientation in components:
        if master not in sizes or EXCLUDED.match(master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(window):
            continue
        if name in taken:
            layer = 3
            found.add(name)
        elif name.startswith("spare_"):
            layer = 2
        else:
            layer = 1
        top.shapes(layers[layer]).insert(box)
    missing = taken - found
    if missing:
        sys.exit(f"FAIL: taken spares outside the window: {', '.join(sorted(missing))}")

    # Draw the wires of every net routed again
    wires = read_wires(args.def_file, nets)
    segments = 0
    bare = [net for net, pieces in wires.items() if not pieces]
    if len(bare) == len(wires):
        sys.exit(f"FAIL: no net of {args.summary} has a routed wire in {args.def_file}")
    if bare:
        print(f"picture: no wire on {', '.join(bare)}, which may keep only the tie cell", flush=True)
    for net, pieces in wires.items():
        layer = 11 if net.startswith("eco_") else 10
        for x0, y0, x1, y1 in pieces:
            box = db.DBox(min(x0, x1) - WIRE_HALF_WIDTH, min(y0, y1) - WIRE_HALF_WIDTH,
                          max(x0, x1) + WIRE_HALF_WIDTH, max(y0, y1) + WIRE_HALF_WIDTH)
            top.shapes(layers[layer]).insert(box)
            segments += 1

    view = lay.LayoutView(True)
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, name in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.cellview(index).cell = top
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_box(window)
    height = max(1, round(args.width * window.height() / window.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {len(taken)} taken spares, {len(nets)} nets in {segments} wire segments, "
          f"wrote {args.out} ({args.width} x {height})", flush=True)


if __name__ == "__main__":
    main()
