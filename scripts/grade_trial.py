#!/usr/bin/env python3
"""Speed grade trial endpoints"""

import argparse
import json
import os
import re
import sys

CLASSES = [
    ("memory", "memory enables and inputs"),
    ("parity", "read parity"),
    ("park_hit", "merge into the park hits"),
    ("overflow", "overflow bank"),
    ("sweeper", "sweeper"),
    ("boundary", "partition boundary"),
    ("ports", "ports"),
    ("other", "other"),
]
MEMORY = re.compile(r"u_ram\.u_ram\w*/|u_ram\.u_(read|write)_gate\.u_icg/ENA$")
COPY = re.compile(r"^u_way\d+/")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP_LINE = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
CROSS_LINE = re.compile(r"^(u_way\d+)\s+(setup|hold)\s+(-?\d+\.\d+)\s+(\S+) -> (\S+) \((.+)\)$")
MIN_PERIOD_LINE = re.compile(r"^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")

# Flat timing lists this many endpoints a group
FLAT_LIST_LENGTH = 20


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    if not lines:
        fail(f"{path} is empty")
    return lines


def classify(endpoint, startpoint, flat):
    # Flat timing names the copy's own registers through the copy, while
    # the top's sign-off sees only the copy's pins
    inner = COPY.sub("", endpoint) if flat else endpoint
    if MEMORY.search(inner):
        return "memory"
    if inner.startswith("parity_e4["):
        return "parity"
    if inner.startswith("u_sequencer.park_hit["):
        return "park_hit"
    if inner.startswith("u_overflow_bank."):
        return "overflow"
    if inner.startswith("u_sweeper."):
        return "sweeper"
    if not flat and (COPY.match(endpoint) or COPY.match(startpoint)):
        return "boundary"
    if "/" not in endpoint or (startpoint and "/" not in startpoint):
        return "ports"
    return "other"


# Sign-off reports
def signoff_paths(path):
    """Worst paths of a setup or hold report, as (startpoint, endpoint, slack ps)"""
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint: "):
            if current is not None:
                fail(f"{path}:{number}: path from {current[0]} has no slack")
            current = [line.split()[1], None]
        elif line.startswith("Endpoint: "):
            if current is None or current[1] is not None:
                fail(f"{path}:{number}: endpoint outside a path")
            current[1] = line.split()[1]
        elif "slack (" in line:
            match = SLACK_LINE.match(line)
            if not match or current is None or current[1] is None:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            paths.append((current[0], current[1], 1000 * float(match.group(1))))
            current = None
    if current is not None:
        fail(f"{path}: the last path, from {current[0]}, has no slack")
    if not paths:
        fail(f"{path} lists no path")
    return paths


def signoff_endpoints(path, delay):
    """Every endpoint's slack from the timer's table beside the reports"""
    # Keep each endpoint once, at its worst, because a pin can head a row in two path groups
    endpoints = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path}:{number}: slack row with {len(fields)} fields")
        try:
            slack = 1000 * float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: no slack in {fields[4]!r}")
        if fields[1] == delay and (fields[5] not in endpoints or slack < endpoints[fields[5]][2]):
            endpoints[fields[5]] = (fields[6], fields[5], slack)
    if not endpoints:
        fail(f"{path} has no {delay} slack rows")
    return list(endpoints.values())


def signoff_level(name, folder):
    report = os.path.join(folder, "report.json")
    lines = read_lines(report)
    try:
        figures = json.loads("\n".join(lines))["figures"]
        period = 1000 * float(figures["period_ns"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report}: no period in the figures ({error})")
    print(f"{name}: {folder}, period {period:.0f} ps")

    for mode, corner, check, delay in (("func", "SS", "setup", "max"), ("func", "FF", "hold", "min"),
                                       ("shift", "SS", "setup", "max"), ("shift", "FF", "hold", "min")):
        timing = os.path.join(folder, "timing", mode, corner)
        paths = signoff_paths(os.path.join(timing, f"{check}.rpt"))
        endpoints = signoff_endpoints(os.path.join(timing, "sta.tsv"), delay)
        worst = min(slack for _, _, slack in endpoints)
        listed = min(slack for _, _, slack in paths)
        if abs(worst - listed) > 0.1:
            fail(f"{timing}: worst {check} {listed:.1f} ps in {check}.rpt but {worst:.1f} ps in sta.tsv")
        failing = [(end, start, slack) for start, end, slack in endpoints if slack < 0]
        print(f"  {mode} {corner} {check}: {len(failing)} of {len(endpoints)} endpoints fail, worst {worst:.1f} ps")
        print_classes(failing, flat=False)

    min_period = os.path.join(folder, "timing", "func", "SS", "min_period.rpt")
    # List each pin once, because the report gives the worst pin again at its head
    pins = {}
    for number, line in enumerate(read_lines(min_period), 1):
        if "(VIOLATED)" in line or "(MET)" in line:
            match = MIN_PERIOD_LINE.match(line.strip())
            if not match:
                fail(f"{min_period}:{number}: cannot read {line.strip()!r}")
            pins[match.group(1)] = (match.group(1), 1000 * float(match.group(3)), 1000 * float(match.group(4)))
    if not pins:
        fail(f"{min_period} lists no pin")
    missed = [pin for pin in pins.values() if pin[2] < 0]
    if missed:
        worst = min(missed, key=lambda pin: pin[2])
        print(f"  func SS min period: {len(missed)} pins fail, worst {worst[2]:.1f} ps "
              f"({worst[0]} needs {worst[1]:.1f} ps)")


# Flat timing reports
def flat_endpoints(path):
    """Listed endpoints of each group, as {group: [(endpoint, slack ps)]}"""
    groups = {}
    group = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint: "):
            break
        heading = GROUP_LINE.match(line)
        if heading:
            group = heading.group(2)
            groups[group] = []
            continue
        # Skip the column headings and rules
        if group is None or not line.strip() or line[0] in " -" or line.startswith("Endpoint "):
            continue
        match = END_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line.strip()!r}")
        groups[group].append((match.group(1), float(match.group(5))))
    if not groups or not any(groups.values()):
        fail(f"{path} lists no endpoint")
    return groups


def flat_summary(path, key):
    for line in read_lines(path):
        fields = line.split()
        if len(fields) >= 2 and fields[0] == key:
            try:
                return float(fields[1])
            except ValueError:
                break
    fail(f"{path}: no {key}")


def flat_level(folder):
    print(f"flat: {folder}")
    for mode, subfolder in (("func", ""), ("shift", "shift")):
        for corner in ("slow", "fast"):
            for check, key in (("setup", "setup_slack_ps"), ("hold", "hold_slack_ps")):
                base = os.path.join(folder, subfolder, corner)
                groups = flat_endpoints(f"{base}.{check}.rpt")
                worst = flat_summary(f"{base}.summary", key)
                listed = [slack for entries in groups.values() for _, slack in entries]
                if abs(min(listed) - worst) > 0.05:
                    fail(f"{base}: worst {check} {worst:.1f} ps in the summary, {min(listed):.1f} ps listed")
                failing = [(end, "", slack) for entries in groups.values() for end, slack in entries if slack < 0]
                full = [name for name, entries in groups.items()
                        if len(entries) >= FLAT_LIST_LENGTH and all(slack < 0 for _, slack in entries)]
                note = f" (group {', '.join(full)} lists failing endpoints only, so more can fail)" if full else ""
                print(f"  {mode} {corner} {check}: {len(failing)} of {len(listed)} listed endpoints fail, "
                      f"worst {worst:.1f} ps{note}")
                print_classes(failing, flat=True)

    cross = os.path.join(folder, "slow.cross_boundary.rpt")
    worst = None
    for line in read_lines(cross):
        match = CROSS_LINE.match(line.strip())
        if match and match.group(2) == "setup":
            slack = float(match.group(3))
            if worst is None or slack < worst[0]:
                worst = (slack, match.group(4), match.group(5))
    if worst is None:
        fail(f"{cross} has no worst setup path of a copy")
    print(f"  func slow cross-boundary: worst setup {worst[0]:.1f} ps, {worst[1]} -> {worst[2]}")


def print_classes(failing, flat):
    grouped = {}
    for endpoint, startpoint, slack in failing:
        grouped.setdefault(classify(endpoint, startpoint, flat), []).append((slack, endpoint, startpoint))
    for key, label in CLASSES:
        if key not in grouped:
            continue
        entries = sorted(grouped[key])
        slack, endpoint, startpoint = entries[0]
        source = f" from {startpoint}" if startpoint else ""
        print(f"    {label:28s} {len(entries):3d}  {slack:6.1f} ps  {endpoint}{source}")
        if key == "other":
            for slack, endpoint, startpoint in entries[1:5]:
                print(f"    {'':28s}      {slack:6.1f} ps  {endpoint}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--way", required=True, help="sign-off folder of the partition")
    parser.add_argument("--slice", required=True, help="sign-off folder of the top")
    parser.add_argument("--flat", required=True, help="flat timing folder")
    args = parser.parse_args()

    signoff_level("partition", args.way)
    signoff_level("top", args.slice)
    flat_level(args.flat)


if __name__ == "__main__":
    main()
