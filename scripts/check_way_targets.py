#!/usr/bin/env python3
# Way partition targets

import argparse
import csv
import glob
import os
import sys

from check_floorplan import read_def, read_lef_masters

INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
FLOP_SKEW_LIMIT_PS = 35.0
HOLD_SHARE_LIMIT = 10.0
SLVT_SHARE_LIMIT = 28.0
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
SCAN_ENABLE_FANOUT = 64


class Targets:
    def __init__(self):
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failed += 1


def read_latency(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise ValueError(f"{path} has no sinks")
    for row in rows:
        for corner in ("slow", "fast"):
            for side in ("min", "max"):
                row[f"{corner}_{side}_ps"] = float(row[f"{corner}_{side}_ps"])
    return rows


def check_clock(targets, rows, advance_max):
    insertion = max(max(row["slow_max_ps"], row["fast_max_ps"]) for row in rows)
    worst = max(rows, key=lambda row: row["slow_max_ps"])
    targets.report("insertion delay", insertion <= INSERTION_LIMIT_PS,
                   f"{insertion:.1f} ps at {worst['pin']}, limit {INSERTION_LIMIT_PS:.0f}")

    flops = [row for row in rows if row["kind"] == "flop"]
    memories = [row for row in rows if row["kind"] == "memory"]
    if not flops or not memories:
        targets.report("skew", False, f"{len(flops)} flops and {len(memories)} memories in the table")
        return
    for corner in ("slow", "fast"):
        def middle(row):
            return (row[f"{corner}_min_ps"] + row[f"{corner}_max_ps"]) / 2

        flop_times = [middle(row) for row in flops]
        memory_times = [middle(row) for row in memories]
        all_times = flop_times + memory_times
        skew = max(all_times) - min(all_times)
        flop_skew = max(flop_times) - min(flop_times)
        targets.report(f"skew at {corner}", skew <= SKEW_LIMIT_PS,
                       f"{skew:.1f} ps over {len(all_times)} sinks with the memories' advance, limit {SKEW_LIMIT_PS:.0f}")
        targets.report(f"flop skew at {corner}", flop_skew <= FLOP_SKEW_LIMIT_PS,
                       f"{flop_skew:.1f} ps over {len(flop_times)} flops, limit {FLOP_SKEW_LIMIT_PS:.0f}")

    # Compare each memory with the mean flop at the slow corner
    # The flops that drive the memories are about a quarter of all and
    # spread over the whole tree, so the mean of all flops stands for theirs.
    advances = []
    for corner in ("slow", "fast"):
        mean = sum((row[f"{corner}_min_ps"] + row[f"{corner}_max_ps"]) / 2 for row in flops) / len(flops)
        advances.append([mean - (row[f"{corner}_min_ps"] + row[f"{corner}_max_ps"]) / 2 for row in memories])
    low, high = 0.0, advance_max
    ok = all(low <= advance <= high for advance in advances[0]) and all(advance >= low for advance in advances[1])
    targets.report("memory clock advance", ok,
                   f"{', '.join(f'{advance:.1f}' for advance in advances[0])} ps at slow, window {low:.0f} to {high:.0f}; "
                   f"{', '.join(f'{advance:.1f}' for advance in advances[1])} ps at fast, at least {low:.0f}")


def cell_figures(design, masters):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_area": 0.0, "hold": 0, "row_cells_area": 0.0,
               "spares": 0, "spare_area": 0.0}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ValueError(f"no LEF view of {component['master']}")
        if master["class"] == "BLOCK":
            continue
        area = master["size"][0] * master["size"][1]
        physical = master["class"].startswith(("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")) \
            or component["master"].startswith(("FILLER", "DECAP", "TAPCELL"))
        if not component["master"].startswith(("FILLER", "DECAP")) and not master["class"].startswith("CORE SPACER"):
            figures["row_cells_area"] += area
        if physical:
            continue
        if name.startswith("spare_"):
            figures["spares"] += 1
            figures["spare_area"] += area
            continue
        figures["cells"] += 1
        figures["area"] += area
        if component["master"].endswith("_SL"):
            figures["slvt"] += 1
        if name.startswith("hold"):
            figures["hold"] += 1
            figures["hold_area"] += area
    return figures


def row_area(design, masters, sites):
    return sum(count_x * count_y * sites[site][0] * sites[site][1]
               for site, x, y, count_x, count_y, step_x, step_y in design["rows"])


def check_cells(targets, design, masters):
    figures = cell_figures(design, masters)
    if figures["cells"] == 0:
        targets.report("cells", False, "the layout has no standard cells")
        return
    share = 100.0 * figures["hold_area"] / figures["area"]
    targets.report("hold buffers", share < HOLD_SHARE_LIMIT,
                   f"{figures['hold']} cells, {figures['hold_area']:.1f} of {figures['area']:.1f} um2 "
                   f"({share:.1f}%), limit {HOLD_SHARE_LIMIT:.0f}%")
    share = 100.0 * figures["slvt"] / figures["cells"]
    targets.report("SLVT cells", share <= SLVT_SHARE_LIMIT,
                   f"{figures['slvt']} of {figures['cells']} ({share:.1f}%), limit {SLVT_SHARE_LIMIT:.0f}%")
    print(f"spares: {figures['spares']} cells, {figures['spare_area']:.1f} um2, "
          f"{100.0 * figures['spare_area'] / figures['area']:.1f}% of the {figures['cells']} own cells' "
          f"{figures['area']:.1f} um2", flush=True)


def check_utilization(targets, placed, final, masters, sites):
    rows = row_area(placed, masters, sites)
    if rows == 0:
        targets.report("utilization", False, "the placed layout has no rows")
        return
    placed_share = 100.0 * cell_figures(placed, masters)["row_cells_area"] / rows
    final_share = 100.0 * cell_figures(final, masters)["row_cells_area"] / row_area(final, masters, sites)
    targets.report("utilization", abs(placed_share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"{placed_share:.1f}% after global placement, target {UTILIZATION:.0f} +- "
                   f"{UTILIZATION_TOLERANCE:.0f}; {final_share:.1f}% routed")


def check_scan_enable(targets, design):
    output_net = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if pin == "Y":
                output_net[instance] = net
    root = next((net for net, terminals in design["nets"].items() if ("PIN", "scan_en") in terminals), None)
    if root is None:
        targets.report("scan_en tree", False, "no net reaches the scan_en pin")
        return

    # Walk the buffers and inverters from the pin to the scan enables
    enables = 0
    direct = 0
    widest = 0
    depth = 0
    level = [root]
    while level:
        depth += 1
        following = []
        for net in level:
            loads = [(instance, pin) for instance, pin in design["nets"][net]
                     if instance != "PIN" and pin not in ("Y", "QN")]
            widest = max(widest, len(loads))
            for instance, pin in loads:
                master = design["components"].get(instance, {}).get("master", "")
                if pin == "SE":
                    enables += 1
                    direct += net == root
                elif master.startswith(("BUF", "INV", "HB")) and instance in output_net:
                    following.append(output_net[instance])
        level = following
    ok = enables > 0 and widest <= SCAN_ENABLE_FANOUT and direct == 0
    targets.report("scan_en tree", ok,
                   f"{enables} scan enables over {depth - 1} levels, widest net {widest} loads "
                   f"(limit {SCAN_ENABLE_FANOUT}), {direct} on the pin's own net")


def main():
    parser = argparse.ArgumentParser(description="Check the way partition's clock, cell and area targets.")
    parser.add_argument("--latency", required=True, help="clock latency table, CSV")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout, DEF")
    parser.add_argument("--placed", required=True, help="layout after global placement, DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--advance-max", type=float, required=True,
                        help="largest memory clock advance at the slow corner that the grade's memory enables allow (ps)")
    args = parser.parse_args()

    targets = Targets()
    masters, sites = read_lef_masters(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    print(f"targets: {args.def_file}", flush=True)
    try:
        check_clock(targets, read_latency(args.latency), args.advance_max)
        final = read_def(args.def_file)
        check_cells(targets, final, masters)
        check_utilization(targets, read_def(args.placed), final, masters, sites)
        check_scan_enable(targets, final)
    except (OSError, KeyError, ValueError) as error:
        targets.report("inputs", False, str(error))
    print(f"targets: {'all met' if targets.failed == 0 else f'{targets.failed} missed'}")
    return 1 if targets.failed else 0


if __name__ == "__main__":
    sys.exit(main())
