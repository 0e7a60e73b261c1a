#!/usr/bin/env python3
"""Latency table change per ps of transition at the partition's clock pin."""

import argparse
import csv
import re
import statistics
import sys

PORT_REGISTER = re.compile(r"^(\w+_q|res_\w+|evt_\w+)\W")


def slope(xs, ys):
    x_mean = statistics.mean(xs)
    y_mean = statistics.mean(ys)
    return sum((x - x_mean) * (y - y_mean) for x, y in zip(xs, ys)) / \
        sum((x - x_mean) ** 2 for x in xs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="append", required=True,
                        help="SLOW_PS,FAST_PS=FILE, one for each transition")
    args = parser.parse_args()

    # Read the tables in order of transition
    runs = []
    for entry in args.table:
        transitions, path = entry.split("=", 1)
        slow, fast = (float(value) for value in transitions.split(","))
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            sys.exit(f"latency sensitivity: {path} holds no rows")
        runs.append(((slow, fast), rows))
    if len(runs) < 2:
        sys.exit("latency sensitivity: at least two tables are needed")
    runs.sort()
    pins = [row["pin"] for row in runs[0][1]]
    for _, rows in runs[1:]:
        if [row["pin"] for row in rows] != pins:
            sys.exit("latency sensitivity: the tables list different pins")

    # Fit each group's mean arrival and each sink's own arrival
    groups = {
        "port registers": [i for i, row in enumerate(runs[0][1])
                           if row["kind"] != "memory" and PORT_REGISTER.match(row["pin"])],
        "memory clock pins": [i for i, row in enumerate(runs[0][1]) if row["kind"] == "memory"],
    }
    print("corner  sinks              count  side  fit ps/ps  per-sink spread")
    for corner, index in (("slow", 0), ("fast", 1)):
        xs = [transitions[index] for transitions, _ in runs]
        for group, members in groups.items():
            if not members:
                sys.exit(f"latency sensitivity: no {group} in the tables")
            for side in ("min", "max"):
                column = f"{corner}_{side}_ps"
                means = [statistics.mean(float(rows[i][column]) for i in members) for _, rows in runs]
                own = [slope(xs, [float(rows[i][column]) for _, rows in runs]) for i in members]
                print(f"{corner:6}  {group:17}  {len(members):5}  {side:4}  {slope(xs, means):9.3f}"
                      f"  {min(own):.3f} to {max(own):.3f}")


if __name__ == "__main__":
    main()
