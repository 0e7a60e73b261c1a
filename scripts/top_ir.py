#!/usr/bin/env python3
"""Top power and static IR drop from the workload's gate-level activity."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

VOLTS = 0.7
TOP_LIMIT_PCT = 2.0
TOTAL_LIMIT_PCT = 3.0
FEED_SIZE_UM = 2.0


def fail(message):
    print(f"top ir: FAIL {message}")
    sys.exit(1)


def strip_groups(text, name):
    """Remove every group NAME(...) { ... } from Liberty text."""
    kept = []
    position = 0
    pattern = re.compile(rf"\b{name}\s*\([^)]*\)\s*\{{")
    while match := pattern.search(text, position):
        kept.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        position = index
    kept.append(text[position:])
    return "".join(kept)


def power_view(source, target, cell, milliwatts):
    """Copy a Liberty view with the cell's whole power as leakage."""
    text = Path(source).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', text)
    if not unit:
        fail(f"{source}: no leakage power unit")
    scale = {"pW": 1e9, "nW": 1e6, "uW": 1e3, "mW": 1.0}[unit.group(1)]
    text = strip_groups(text, "internal_power")
    text = re.sub(r"^\s*cell_leakage_power\s*:.*\n", "", text, flags=re.M)
    header = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)\s*\{{\s*\n', text, flags=re.M)
    if not header:
        fail(f"{source}: no cell {cell}")
    leakage = f"    cell_leakage_power : {milliwatts * scale:.6g};\n"
    Path(target).write_text(text[:header.end()] + leakage + text[header.end():])
    print(f"top ir: {cell} counts {milliwatts:g} mW")


def write_feeds(config, work, count):
    """Write each rail's feed points as voltage sources."""
    sources = tomllib.loads(Path(config).read_text()).get("power", {}).get("sources", {})
    for net, volts in (("VDD", VOLTS), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            fail(f"{config}: no [power] sources for {net}")
        if count:
            points = points[:count]
        with open(work / f"{net}.vsrc", "w") as feeds:
            for layer, x, y in points:
                if layer != "M9":
                    fail(f"{config}: {net} feed point on {layer}, not M9")
                feeds.write(f"{x}, {y}, {FEED_SIZE_UM}, {volts}\n")
        print(f"top ir: {net} fed at {len(points)} M9 points")


def cut_window(dump, window):
    """Keep the dump up to its first $dumpoff, so that it spans the window alone."""
    with open(dump) as source, open(window, "w") as target:
        for line in source:
            if line.startswith("$dumpoff"):
                return
            target.write(line)
    fail(f"{dump}: the activity window has no end")


def partition_figure(path, figure):
    """A figure of the partition's own sign-off run, which must be a number."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"the partition's sign-off report {path} cannot be read: {error}")
    value = report.get("figures", {}).get(figure) if isinstance(report, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"the partition's sign-off report {path} gives no {figure}")
    print(f"top ir: partition's {figure} {value:.3f} from {path} ({report.get('name')}, {report.get('verdict')})")
    return value


def prepare(args):
    inputs = [args.way_lib, args.activity, args.run_log, args.config] + args.regfile_lib
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        fail("missing " + " ".join(missing))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for old in ("summary.txt", "VDD.voltage.csv", "VSS.voltage.csv"):
        (work / old).unlink(missing_ok=True)

    # Give the macros their power
    way_mw = partition_figure(args.way_report, "power_mw")
    power_view(args.way_lib, work / "emt_way_power.lib", "emt_way", way_mw)
    for path in args.regfile_lib:
        cell = Path(path).stem
        power_view(path, work / f"{cell}_power.lib", cell, args.regfile_mw)

    # Write the feed points and the activity window
    write_feeds(args.config, work, args.feed_points)
    run = Path(args.run_log).read_text()
    span = re.search(r"^ACTIVITY WINDOW (.*)$", run, flags=re.M)
    if not span or not re.search(r"^BENCH PASS", run, flags=re.M):
        fail(f"{args.run_log}: no passing workload run with an activity window")
    print(f"top ir: activity window {span.group(1)}")
    cut_window(args.activity, work / "window.vcd")


def worst_drop(path, net):
    worst = None
    with open(path) as voltages:
        for row in csv.DictReader(voltages):
            volts = float(row["Voltage"])
            drop = VOLTS - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        fail(f"{path}: no voltages")
    return worst


def judge(args):
    partition_pct = partition_figure(args.way_report, "ir_drop_pct")
    work = Path(args.work)
    (work / "window.vcd").unlink(missing_ok=True)
    summary = {}
    path = work / "summary.txt"
    if not path.is_file():
        fail(f"no {path}")
    for line in path.read_text().splitlines():
        words = line.split()
        summary.setdefault(words[0], []).append(words[1:])
    try:
        power_mw = float(summary["power_w"][0][0]) * 1e3
        macros_mw = sum(float(words[2]) for words in summary["macro"]) * 1e3
        annotated = int(summary["pins_vcd"][0][0])
    except (KeyError, IndexError, ValueError) as error:
        fail(f"{path}: unreadable ({error})")
    unannotated = int(summary.get("pins_unannotated", [["0"]])[0][0])
    print(f"top ir: {annotated} pins take the workload's activity, {unannotated} do not")
    if annotated == 0:
        fail("no pin took its activity from the workload")
    print(f"top ir: power {power_mw:.1f} mW, {macros_mw:.1f} mW of it in {len(summary['macro'])} macros "
          f"and {power_mw - macros_mw:.1f} mW in the top's own cells")

    # Judge each rail
    failures = []
    for net in ("VDD", "VSS"):
        path = work / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"no voltages for {net}")
        drop, instance, x, y = worst_drop(path, net)
        pct = drop / VOLTS * 100
        total_pct = pct + partition_pct
        print(f"top ir: {net} worst drop {drop * 1e3:.2f} mV ({pct:.2f}%) at {instance} ({x:.1f}, {y:.1f}) um, "
              f"{total_pct:.2f}% with the partition's {partition_pct:.2f}%")
        if pct > TOP_LIMIT_PCT:
            failures.append(f"{net} drop {pct:.2f}% over the top's {TOP_LIMIT_PCT:g}%")
        if total_pct > TOTAL_LIMIT_PCT:
            failures.append(f"{net} drop of both levels {total_pct:.2f}% over {TOTAL_LIMIT_PCT:g}%")
    for failure in failures:
        print(f"top ir: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("top ir: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    first = steps.add_parser("prepare", help="power views, feed points and activity window")
    first.add_argument("--way-lib", required=True, help="partition's typical Liberty view")
    first.add_argument("--way-report", required=True, help="partition's sign-off report, for its power")
    first.add_argument("--regfile-lib", action="append", required=True)
    first.add_argument("--regfile-mw", type=float, required=True)
    first.add_argument("--activity", required=True, help="VCD of the workload run")
    first.add_argument("--run-log", required=True, help="log of the workload run")
    first.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    first.add_argument("--feed-points", type=int, default=0, help="keep only this many feed points a rail")
    first.add_argument("--work", required=True)

    second = steps.add_parser("judge", help="figures of the analysis against the limits")
    second.add_argument("--way-report", required=True, help="partition's sign-off report, for its drop")
    second.add_argument("--work", required=True)

    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
