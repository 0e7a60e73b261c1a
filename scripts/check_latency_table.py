#!/usr/bin/env python3
"""Partition latency table against flat timing"""

import argparse
import csv
import os
import re
import sys

# Port registers of the partition, as the top's clock aims name them
PORT_REGISTER = re.compile(r"^(\w+_q|res_\w+|evt_\w+)\W")
PARTITIONS = ["u_way0", "u_way1", "u_way2", "u_way3"]


def read_rows(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: {path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"FAIL: {path}: no number in column {key} of {row}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--flat-dir", required=True)
    parser.add_argument("--bound", type=float, required=True, help="ps")
    args = parser.parse_args()

    table = read_rows(args.table)
    sinks = [row for row in table
             if row["kind"] == "memory" or (row["kind"] == "flop" and PORT_REGISTER.match(row["pin"]))]
    ports = sum(row["kind"] == "flop" for row in sinks)
    memories = len(sinks) - ports
    if ports == 0 or memories == 0:
        sys.exit(f"FAIL: the table lists {ports} port registers and {memories} memory clock pins")
    print(f"latency table: {ports} port registers and {memories} memory clock pins of {len(table)} sinks")

    misses = 0
    for corner in ("slow", "fast"):
        pins_path = os.path.join(args.flat_dir, f"{corner}.partition_pins.csv")
        latency_path = os.path.join(args.flat_dir, f"{corner}.latency.csv")
        pins = {row["partition"]: row for row in read_rows(pins_path)}
        flat = {row["pin"]: row for row in read_rows(latency_path)}
        for partition in PARTITIONS:
            if partition not in pins:
                sys.exit(f"FAIL: {pins_path} has no row for {partition}")
            pin_early = number(pins[partition], "early_ps", pins_path)
            pin_late = number(pins[partition], "late_ps", pins_path)
            worst = 0.0
            worst_pin = ""
            for row in sinks:
                name = f"{partition}/{row['pin']}"
                if name not in flat:
                    sys.exit(f"FAIL: flat timing at {corner} has no arrival at {name}")
                early = number(flat[name], "early_ps", latency_path) - pin_early
                late = number(flat[name], "late_ps", latency_path) - pin_late
                for error in (early - number(row, f"{corner}_min_ps", args.table),
                              late - number(row, f"{corner}_max_ps", args.table)):
                    if abs(error) > abs(worst):
                        worst = error
                        worst_pin = name
            verdict = "PASS" if abs(worst) <= args.bound else "FAIL"
            misses += verdict == "FAIL"
            print(f"{verdict} {corner} {partition}: flat less table within {worst:+.1f} ps "
                  f"(at {worst_pin}), bound {args.bound:.1f}")

    if misses:
        print(f"latency table: {misses} of 8 partition corners beyond the bound")
        return 1
    print("latency table: agrees with flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
