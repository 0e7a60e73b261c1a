#!/usr/bin/env python3
"""Picture of a merged GDS"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, bottom first: (layer, datatype, colour, name)
CELLS = (100, 0, 0xc4c4c4, "standard cells")
WIRES = [
    (50, 0, 0x8fa8e8, "M5"),
    (60, 0, 0x8fd19a, "M6"),
]
PINS = [(40, 251), (50, 251), (60, 251), (70, 251)]
MEMORY_COLOUR = 0x7a5230
PIN_COLOUR = 0x000000


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def add_layer(view, layout_index, layer, colour, dither, name):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer[0]}/{layer[1]}@{layout_index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 0
    props.name = name
    view.insert_layer(view.end_layers(), props)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF giving a memory's size")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Load the layout and check that the partitions were merged in
    print(f"picture: reading {args.gds}", flush=True)
    view = lay.LayoutView(True)
    layout_index = view.load_layout(args.gds, False)
    layout = view.cellview(layout_index).layout()
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.gds}")
    way = layout.cell("emt_way")
    if way is None or way.is_empty():
        sys.exit("FAIL: the partition emt_way has no shapes, so its GDS was not merged")

    # Draw each memory's outline, which its empty GDS cell lacks
    sizes = read_macro_sizes(args.macro_lef)
    memory_layer = layout.layer(999, 0)
    memories = 0
    for cell in (top, way):
        placed = [instance for instance in cell.each_inst() if instance.cell.name in sizes]
        for instance in placed:
            width, height = sizes[instance.cell.name]
            box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
            cell.shapes(memory_layer).insert(box)
            instance.delete()
            memories += 1
    if memories == 0:
        sys.exit("FAIL: no memory of the given LEFs is placed")
    print(f"picture: {memories} memory outlines drawn", flush=True)

    # Keep the top's own pins apart from the partitions' pin shapes
    pin_layer = layout.layer(998, 0)
    for layer, datatype in PINS:
        top.shapes(pin_layer).insert(top.shapes(layout.layer(layer, datatype)))

    # Draw cells, wires, memories and pins in plain colours
    view.clear_layers()
    add_layer(view, layout_index, CELLS, CELLS[2], 0, CELLS[3])
    for layer in WIRES:
        add_layer(view, layout_index, layer, layer[2], 5, layer[3])
    add_layer(view, layout_index, (999, 0), MEMORY_COLOUR, 0, "memories")
    add_layer(view, layout_index, (998, 0), PIN_COLOUR, 0, "pins")
    view.cellview(layout_index).cell = top
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()

    # Save the image at the bounding box's aspect ratio
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out} ({args.width} x {height})", flush=True)


if __name__ == "__main__":
    main()
