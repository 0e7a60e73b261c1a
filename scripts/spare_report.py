#!/usr/bin/env python3
"""Spare cell clusters of a routed level and their reach."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_slice_targets import EXCLUDED, read_components, read_sizes  # noqa: E402

CLUSTER = re.compile(r"^spare_c(\d+)_(\w+)$")
TRUNK = re.compile(r"^clock_(root|arm_\w+|branch|delay)_buffer(_\d+)?$|^clock_arm_\w+_buffer$")


def box_distance(x, y, box):
    """Manhattan distance from a point to a rectangle."""
    x0, y0, x1, y1 = box
    return max(x0 - x, 0.0, x - x1) + max(y0 - y, 0.0, y - y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed level, DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--extra-lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--units", action="store_true", help="give the reach of each top-level unit")
    parser.add_argument("--hub-channel", type=float,
                        help="judge only the cells between the partitions, this far inside the channels (um)")
    parser.add_argument("--min-clusters", type=int, default=1)
    parser.add_argument("--max-reach", type=float, required=True,
                        help="largest distance allowed from a cell to its nearest cluster (um)")
    parser.add_argument("--trunk-clearance", type=float, default=0.0,
                        help="least distance from a clock trunk buffer to a cluster (um)")
    args = parser.parse_args()

    lefs = sorted(Path(args.lef_dir).glob("*.lef")) + [Path(p) for p in args.extra_lef]
    sizes = read_sizes(lefs)
    components = read_components(args.def_file)
    print(f"spares: {args.def_file}", flush=True)

    # Gather the clusters and the level's own cells
    clusters = defaultdict(list)
    own = []
    for name, master, x, y, orientation in components:
        if master not in sizes or master.startswith("fake") or master == "emt_way" or EXCLUDED.match(master):
            continue
        width, height = sizes[master]
        match = CLUSTER.match(name)
        if match:
            clusters[match.group(1)].append((x, y, x + width, y + height, master, width * height))
        elif name.startswith("spare_"):
            sys.exit(f"spares: {name} is named as a spare but belongs to no cluster")
        else:
            own.append((name, x + width / 2, y + height / 2, width * height))
    if len(clusters) < args.min_clusters:
        print(f"spares: FAIL: {len(clusters)} clusters, at least {args.min_clusters} expected")
        return 1
    if not own:
        sys.exit("spares: the level has no cells of its own")

    # Sum the spares against the level's own cells
    masters = defaultdict(int)
    for cells in clusters.values():
        for cell in cells:
            masters[cell[4]] += 1
    spare_cells = sum(masters.values())
    spare_area = sum(cell[5] for cells in clusters.values() for cell in cells)
    own_area = sum(cell[3] for cell in own)
    boxes = {key: (min(c[0] for c in cells), min(c[1] for c in cells),
                   max(c[2] for c in cells), max(c[3] for c in cells)) for key, cells in clusters.items()}
    print(f"spares: {len(clusters)} clusters, {spare_cells} cells, {spare_area:.1f} um2, "
          f"{100.0 * spare_area / own_area:.2f}% of {len(own)} own cells' {own_area:.1f} um2")
    print("spares: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    # Find the hub between the partitions
    judged = own
    if args.hub_channel is not None:
        ways = sorted((x, y, x + sizes[master][0], y + sizes[master][1]) for name, master, x, y, orientation
                      in components if master == "emt_way")
        if len(ways) != 4:
            sys.exit(f"spares: expected four partitions, found {len(ways)}")
        left = max(way[2] for way in ways if way[0] < 1.0 + min(w[0] for w in ways)) + args.hub_channel
        right = min(way[0] for way in ways if way[1] < 1.0 + min(w[1] for w in ways) and way[0] > left) \
            - args.hub_channel
        top = min(way[1] for way in ways if way[1] > 1.0 + min(w[1] for w in ways)) - args.hub_channel
        judged = [cell for cell in own if left <= cell[1] <= right and cell[2] <= top]
        inside = {cell[0] for cell in judged}
        outside = [cell for cell in own if cell[0] not in inside]
        master_of = {name: master for name, master, *rest in components}
        kinds = defaultdict(int)
        for name, x, y, area in outside:
            kinds[master_of[name].split("_")[0]] += 1
        print(f"spares: hub from x {left:.2f} to {right:.2f} um, below y {top:.2f} um; {len(outside)} cells in the "
              f"channels and margin are not judged: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda k: -k[1])[:6]))

    # Find each cell's nearest cluster
    failed = 0
    farthest = (0.0, "")
    by_unit = defaultdict(float)
    for name, x, y, area in judged:
        distance = min(box_distance(x, y, box) for box in boxes.values())
        if distance > farthest[0]:
            farthest = (distance, name)
        unit = name.split(".")[0] if "." in name else "(top level)"
        by_unit[unit] = max(by_unit[unit], distance)
    ok = farthest[0] <= args.max_reach
    failed += not ok
    print(f"spares: {'ok' if ok else 'FAIL'}: farthest cell {farthest[1]} lies {farthest[0]:.1f} um "
          f"from its nearest cluster, limit {args.max_reach:.1f} um")
    if args.units:
        for unit, distance in sorted(by_unit.items()):
            print(f"spares:   {unit}: {distance:.1f} um")

    # Keep the clock trunk's buffers clear of the clusters
    if args.trunk_clearance > 0:
        trunk = [(name, x + sizes[master][0] / 2, y + sizes[master][1] / 2)
                 for name, master, x, y, orientation in components if TRUNK.match(name)]
        if not trunk:
            print("spares: FAIL: no clock trunk buffer found")
            return 1
        nearest = min((min(box_distance(x, y, box) for box in boxes.values()), name) for name, x, y in trunk)
        ok = nearest[0] >= args.trunk_clearance
        failed += not ok
        print(f"spares: {'ok' if ok else 'FAIL'}: {len(trunk)} trunk buffers, the nearest cluster "
              f"{nearest[0]:.1f} um from {nearest[1]}, at least {args.trunk_clearance:.1f} um")

    print(f"spares: {'all met' if not failed else f'{failed} missed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
