#!/usr/bin/env python3
"""Slice targets against the routed layouts and the flat timing."""

import argparse
import gzip
import re
import sys
from pathlib import Path

from check_floorplan import read_def
from check_way_targets import SCAN_ENABLE_FANOUT


EXCLUDED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = None
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path):
    """Return (name, master, x, y, orientation) of every placed component."""
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    in_components = False
    with open(def_path) as design:
        statement = ""
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = pattern.match(statement)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x) / units, int(y) / units, orientation))
                statement = ""
    if not components:
        raise SystemExit(f"no placed components in {def_path}")
    return components


SPARE_PREFIX = "spare_"


def standard_cells(components, sizes, spares=False):
    cells = [c for c in components if c[1] in sizes and c[1] != "emt_way"
             and not c[1].startswith("fake") and not EXCLUDED.match(c[1])
             and c[0].startswith(SPARE_PREFIX) == spares]
    return cells


def read_summary(path):
    values = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = float(words[1])
    return values


def scan_enables(design):
    """Return the pins that scan_en must reach, by kind."""
    enables = {}
    for name, component in design["components"].items():
        master = component["master"]
        if name.startswith(SPARE_PREFIX):
            continue
        if master.startswith("SDF"):
            enables[(name, "SE")] = "scan flop"
        elif master.startswith("ICG"):
            enables[(name, "SE")] = "clock gate"
        elif master == "emt_way":
            enables[(name, "scan_en")] = "partition"
    return enables


def trace_scan_enable(design):
    """Walk the buffers and inverters from the scan_en pin.

    Returns the enables reached with their depth and inversions, the widest
    net and its loads, or None when no net carries the pin.
    """
    output_net = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            if instance != "PIN" and pin == "Y":
                output_net[instance] = net
    root = next((net for net, terminals in design["nets"].items() if ("PIN", "scan_en") in terminals), None)
    if root is None:
        return None

    reached = {}
    widest = (0, root)
    seen = {root}
    level = [(root, 0)]
    depth = 0
    while level:
        following = []
        for net, inversions in level:
            loads = [(instance, pin) for instance, pin in design["nets"][net]
                     if instance != "PIN" and output_net.get(instance) != net]
            widest = max(widest, (len(loads), net))
            for instance, pin in loads:
                master = design["components"].get(instance, {}).get("master", "")
                reached.setdefault((instance, pin), (depth, inversions))
                if master.startswith(("BUF", "INV", "HB")) and instance in output_net:
                    after = output_net[instance]
                    if after not in seen:
                        seen.add(after)
                        following.append((after, inversions + master.startswith("INV")))
        level = following
        depth += 1
    return reached, widest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--way-def", required=True)
    parser.add_argument("--way-lef", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--shift-dir", required=True, help="flat timing summaries of the shift mode")
    parser.add_argument("--flat-setup-floor", type=float, required=True,
                        help="flat setup at SS that the metal-only ECO stage keeps in hand (ps), the grade's")
    args = parser.parse_args()

    lefs = sorted(Path(args.lef_dir).glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [Path(args.way_lef)]
    sizes = read_sizes(lefs)
    results = []

    def target(name, value, limit, passed):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {value} (target {limit})")

    # Flat timing figures
    print("reading the flat timing summaries")
    latency = []
    skew = []
    for corner in ("slow", "fast"):
        path = Path(args.flat_dir) / f"{corner}.summary"
        if not path.exists():
            target(f"flat timing at {corner}", "no summary", "a flat run", False)
            continue
        summary = read_summary(path)
        latency.append(summary["insertion_delay_ps"])
        skew.append(summary["cross_skew_ps"])
        floor = args.flat_setup_floor if corner == "slow" else 0.0
        target(f"flat setup slack at {corner}", f"{summary['setup_slack_ps']:.1f} ps", f">= {floor:g} ps",
               summary["setup_slack_ps"] >= floor)
        target(f"flat hold slack at {corner}", f"{summary['hold_slack_ps']:.1f} ps", ">= 0 ps",
               summary["hold_slack_ps"] >= 0)
        target(f"partition clock pins at {corner}", f"within {summary['partition_pin_spread_ps']:.1f} ps",
               "within 15 ps", summary["partition_pin_spread_ps"] <= 15.0)

    # Flat timing of the shift mode
    print("reading the shift mode's flat timing summaries")
    for corner in ("slow", "fast"):
        path = Path(args.shift_dir) / f"{corner}.summary"
        if not path.exists():
            target(f"flat shift timing at {corner}", "no summary", "a flat run", False)
            continue
        summary = read_summary(path)
        for check in ("setup", "hold"):
            slack = summary.get(f"{check}_slack_ps")
            target(f"flat shift {check} slack at {corner}", "missing" if slack is None else f"{slack:.1f} ps",
                   ">= 0 ps", slack is not None and slack >= 0)
        for check in ("setup", "hold"):
            slack = summary.get(f"scan_en_{check}_slack_ps")
            target(f"flat shift scan_en {check} slack at {corner}", "no path" if slack is None else f"{slack:.1f} ps",
                   ">= 0 ps", slack is not None and slack >= 0)

    if latency:
        target("insertion delay, root to any flop or memory clock pin", f"{max(latency):.1f} ps", "<= 595 ps",
               max(latency) <= 595.0)
        target("skew between communicating flops across levels", f"{max(skew):.1f} ps", "<= 100 ps",
               max(skew) <= 100.0)

    # Channels between facing partitions
    print(f"reading {args.top_def}")
    top = read_components(args.top_def)
    width, height = sizes["emt_way"]
    boxes = [(c[2], c[3], c[2] + width, c[3] + height) for c in top if c[1] == "emt_way"]
    if len(boxes) != 4:
        target("partitions placed", len(boxes), "4", False)
    channels = []
    for i, first in enumerate(boxes):
        for second in boxes[i + 1:]:
            overlap_x = min(first[2], second[2]) - max(first[0], second[0])
            overlap_y = min(first[3], second[3]) - max(first[1], second[1])
            if overlap_x > 0:
                channels.append(max(first[1], second[1]) - min(first[3], second[3]))
            elif overlap_y > 0:
                channels.append(max(first[0], second[0]) - min(first[2], second[2]))
    facing = [gap for gap in channels if gap < 50.0]
    target("channels between partitions", " ".join(f"{gap:.2f}" for gap in facing) + " um", "<= 12 um",
           bool(facing) and max(facing) <= 12.0)

    # Hold buffers and SLVT share of the top
    cells = standard_cells(top, sizes)
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells)
    hold_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in cells if HOLD_BUFFER.match(c[0]))
    share = 100.0 * hold_area / area if area else 100.0
    target("hold buffers of the top", f"{hold_area:.1f} um2, {share:.1f}% of {area:.1f} um2", "< 10%", share < 10.0)
    slvt = sum(1 for c in cells if c[1].endswith("_SL"))
    slvt_share = 100.0 * slvt / len(cells) if cells else 100.0
    target("SLVT cells of the top", f"{slvt} of {len(cells)}, {slvt_share:.1f}%", "<= 28%", slvt_share <= 28.0)

    # Scan enable tree of the top
    print(f"tracing scan_en in {args.top_def}")
    design = read_def(args.top_def)
    enables = scan_enables(design)
    traced = trace_scan_enable(design)
    if traced is None:
        target("scan_en tree", "no net carries the scan_en pin", "every enable reached", False)
    else:
        reached, (widest, widest_net) = traced
        missed = [pin for pin in enables if pin not in reached]
        inverted = [pin for pin in enables if pin in reached and reached[pin][1] % 2]
        levels = max((reached[pin][0] for pin in enables if pin in reached), default=0)
        kinds = ", ".join(f"{sum(1 for kind in enables.values() if kind == name)} {name}s"
                          for name in ("scan flop", "clock gate", "partition"))
        for instance, pin in (missed + inverted)[:5]:
            print(f"scan_en {'misses' if (instance, pin) in missed else 'inverts at'} {instance}/{pin}")
        target("scan_en tree",
               f"{len(enables) - len(missed)} of {len(enables)} enables reached ({kinds}), {len(inverted)} inverted, "
               f"{levels} levels, widest net {widest_net} with {widest} loads",
               f"all reached, none inverted, at most {SCAN_ENABLE_FANOUT} loads a net",
               bool(enables) and not missed and not inverted and widest <= SCAN_ENABLE_FANOUT)

    # Cells summed over levels, spares aside
    print(f"reading {args.way_def}")
    way = read_components(args.way_def)
    way_cells = len(standard_cells(way, sizes))
    total = 4 * way_cells + len(cells)
    target("cells summed over levels", f"{total} (4 x {way_cells} + {len(cells)})",
           "88,000 as corrected, within 5%", abs(total - 88000) <= 0.05 * 88000)

    # Spare cells of each level
    for level, components, own in (("emt_way", way, standard_cells(way, sizes)), ("emt_slice", top, cells)):
        spares = standard_cells(components, sizes, spares=True)
        spare_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in spares)
        own_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in own)
        print(f"spares of {level}: {len(spares)} cells, {spare_area:.1f} um2, "
              f"{100.0 * spare_area / own_area:.1f}% of its own {own_area:.1f} um2 of cells")

    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} targets met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
