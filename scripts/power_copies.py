#!/usr/bin/env python3
# Power of the partition copies from their own activity

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown
from power_breakdown import MACRO, SPEC_MW
from power_bound import read_power, table

COPIES = ["u_way0", "u_way1", "u_way2", "u_way3"]
HEADER = ["copy", "internal_w", "switching_w", "leakage_w", "total_w", "memory_w", "memories", "vcd_pins",
          "unannotated_pins"]

# Allow this gap, in mW, between the top's macro figure and the parts it is made of
MACRO_TOLERANCE_MW = 0.01


def fail(message):
    sys.exit(f"power copies: {message}")


def read_copy(path, copy):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().split("\n")
    if lines[0].split("\t") != HEADER:
        fail(f"{path} has an unknown header")
    if len(lines) != 3 or lines[2] != "":
        fail(f"{path} should hold one row")
    fields = lines[1].split("\t")
    if len(fields) != len(HEADER) or fields[0] != copy:
        fail(f"{path}: cannot read '{lines[1][:80]}'")
    try:
        row = dict(zip(HEADER[1:], map(float, fields[1:])))
    except ValueError:
        fail(f"{path}: cannot read '{lines[1][:80]}'")
    if row["vcd_pins"] <= 0:
        fail(f"{path}: no pin of {copy} took its activity from the dump")
    return row


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    figures = json.load(open(path)).get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def top_own(folder, top, way):
    # Take the top's own power, whether or not its macro figure holds the partitions
    memories_mw = sum(1e3 * row["total"] + SPEC_MW.get(row["cell"], 0.0) for row in read_power(folder).values()
                      if MACRO.match(row["cell"]) and row["cell"] != "emt_way")
    rest = top["macro_power_mw"] - memories_mw
    partitions = len(COPIES) * way["power_mw"]
    if abs(rest - partitions) <= MACRO_TOLERANCE_MW:
        return top["power_mw"] - partitions, True
    if abs(rest) <= MACRO_TOLERANCE_MW:
        return top["power_mw"], False
    fail(f"the top's macro power of {top['macro_power_mw']:.3f} mW less its own memories ({memories_mw:.3f} mW) "
         f"is neither 0 nor {len(COPIES)} x the partition's {way['power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Print each partition copy's power and the slice total it implies")
    parser.add_argument("--copies", required=True, help="folder of the copies' power tables")
    parser.add_argument("--way-signoff", required=True, help="the partition's sign-off run folder")
    parser.add_argument("--slice-signoff", required=True, help="the top's sign-off run folder")
    parser.add_argument("--limits", action="append", default=[],
                        help="a locked limits file whose power.macro_mw gives the memories' added power")
    options = parser.parse_args()
    if options.limits:
        power_breakdown.fail = fail
        SPEC_MW.update(power_breakdown.read_memory_figures(options.limits))

    way = read_figures(options.way_signoff)
    top = read_figures(options.slice_signoff)
    rows = []
    totals = {}
    for copy in COPIES:
        row = read_copy(os.path.join(options.copies, f"{copy}.tsv"), copy)
        specification = SPEC_MW["fakeram_256x128"] * row["memories"]
        totals[copy] = 1e3 * row["total_w"] + specification
        print(f"power copies: {copy} {totals[copy]:.2f} mW, {row['vcd_pins']:,.0f} pins from the dump and "
              f"{row['unannotated_pins']:,.0f} without activity", file=sys.stderr)
        rows.append([f"``{copy}``", f"{1e3 * row['internal_w']:.2f}", f"{1e3 * row['switching_w']:.2f}",
                     f"{1e3 * row['leakage_w']:.2f}", f"{1e3 * row['memory_w']:.2f}", f"{specification:.2f}",
                     f"{totals[copy]:.2f}", f"{totals[copy] - way['power_mw']:+.2f}"])
    added = way["power_mw"] - way["internal_power_mw"] - way["switching_power_mw"] - way["leakage_power_mw"]
    rows.append(["sign-off, ``u_way0``'s activity", f"{way['internal_power_mw']:.2f}",
                 f"{way['switching_power_mw']:.2f}", f"{way['leakage_power_mw']:.2f}", "", f"{added:.2f}",
                 f"{way['power_mw']:.2f}", ""])
    print(table(["Copy", "Internal, mW", "Switching, mW", "Leakage, mW", "Table memories in it, mW",
                 "Memories' specification, mW", "Total, mW", "Against sign-off, mW"], rows))

    own, holds = top_own(options.slice_signoff, top, way)
    partitions = len(COPIES) * way["power_mw"]
    implied = own + sum(totals.values())
    rows = [["Top's sign-off total", f"{top['power_mw']:.2f}"]]
    if holds:
        rows.append([f"less {len(COPIES)} x the partition's sign-off figure", f"{-partitions:.2f}"])
    rows += [
        ["Top's own power", f"{own:.2f}"],
        [f"with {len(COPIES)} x the partition's sign-off figure", f"{own + partitions:.2f}"],
        ["with the four copies' own figures", f"{implied:.2f}"],
        ["Change", f"{implied - own - partitions:+.2f}"],
    ]
    print(table(["Slice", "mW"], rows))
    if not holds:
        print(f"The top's sign-off figure of {top['power_mw']:.2f} mW leaves out the partitions, so it is the "
              f"top's own power.\n")


if __name__ == "__main__":
    main()
