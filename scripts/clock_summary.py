#!/usr/bin/env python3
"""Clock arrival figures of the slice for its integration notes."""

import argparse
import csv
import os
import re
import statistics
import sys

# Each group takes the sinks of one clock whose names match
MEMORY_PIN = re.compile(r"/[rw]clk$")
GROUPS = [
    ("core_clk pin to the key and result registers", "core_clk", re.compile(r"^u_key_stage\.key_(value|valid)\W|^u_merge\.res_")),
    ("core_clk pin to any flop or memory clock pin", "core_clk", None),
    ("core_clk pin to the register files' gated clock pins", "core_clk", MEMORY_PIN),
    ("reg_clk pin to the register port registers", "reg_clk", re.compile(r"^u_reg_port\.u_front\.")),
    ("reg_clk pin to any flop or memory clock pin", "reg_clk", None),
    ("reg_clk pin to the register files' gated clock pins", "reg_clk", MEMORY_PIN),
]


def read_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"clock summary: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"clock summary: {path} holds no rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-dir", required=True, help="flat timing reports of the functional mode")
    parser.add_argument("--table", required=True, help="the partition's clock latency table")
    args = parser.parse_args()

    table = read_rows(args.table)
    print("path, slow min and max, fast min and max (ps)")
    figures = {}
    for corner in ("slow", "fast"):
        latency = read_rows(os.path.join(args.flat_dir, f"{corner}.latency.csv"))
        pins = read_rows(os.path.join(args.flat_dir, f"{corner}.partition_pins.csv"))
        if "clock" not in latency[0]:
            sys.exit(f"clock summary: {corner}.latency.csv gives no clock column")
        for label, clock, pattern in GROUPS:
            rows = [row for row in latency if row["clock"] == clock
                    and (pattern is None or pattern.search(row["pin"]))]
            if not rows:
                sys.exit(f"clock summary: no clock pin for '{label}'")
            early = [float(row["early_ps"]) for row in rows]
            late = [float(row["late_ps"]) for row in rows]
            mean = statistics.mean((a + b) / 2 for a, b in zip(early, late))
            figures.setdefault(label, []).append((min(early), max(late), mean, len(rows)))
        label = "core_clk pin to each partition clock pin"
        figures.setdefault(label, []).append((min(float(row["early_ps"]) for row in pins),
                                              max(float(row["late_ps"]) for row in pins), None, len(pins)))
        for kind, label in (("flop", "partition clock pin to its flops"),
                            ("memory", "partition clock pin to its memory clock pins")):
            rows = [row for row in table if row["kind"] == kind]
            figures.setdefault(label, []).append((min(float(row[f"{corner}_min_ps"]) for row in rows),
                                                  max(float(row[f"{corner}_max_ps"]) for row in rows), None, len(rows)))
    for label, (slow, fast) in figures.items():
        line = f"{label}: {slow[0]:.1f}, {slow[1]:.1f}; {fast[0]:.1f}, {fast[1]:.1f}"
        if slow[2] is not None:
            line += f"; mean {slow[2]:.1f} and {fast[2]:.1f} over {slow[3]} pins"
        print(line)


if __name__ == "__main__":
    main()
