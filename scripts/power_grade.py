#!/usr/bin/env python3
# Power of a speed grade against the base grade

import argparse
import os
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_bound
import power_breakdown
from power_bound import CLASSES, Kit, Liberty, heading, read_activity, read_figures, read_power, read_slack, table

TOLERANCE_MW = 0.01
COPIES = 4
PARTITIONS = "partitions (4 x ``emt_way``)"
GROUPS = [
    ("macro", "memories, Liberty power"),
    ("added", "memories, figures of the limits"),
    ("tree", "clock tree buffers"),
    ("gate", "clock gates"),
    ("register", "registers and maps"),
    ("logic", "logic and tie cells"),
    ("repair", "repair buffers, placement and timing"),
    ("hold", "repair buffers, hold"),
    ("spare", "spare cells"),
]
ROLE_GROUPS = {"macro": "macro", "tree": "tree", "gate": "gate", "register": "register",
               "port_register": "register", "logic": "logic", "tie": "logic", "spare": "spare"}


def fail(message):
    sys.exit(f"power grade: {message}")


def progress(message):
    print(f"power grade: {message}", file=sys.stderr)


class Grade:
    """One grade's level: its cells' roles and its sign-off run."""

    def __init__(self, name, setup, signoff, limits, way=None):
        self.name = name
        self.cells = read_slack(setup, "setup")
        self.power = read_power(signoff)
        self.rates = read_activity(signoff)
        self.figures = read_figures(signoff)
        self.memory_mw = power_breakdown.read_memory_figures(limits)
        progress(f"{name}: {len(self.cells):,} cells from {setup}, {len(self.power):,} instances from {signoff}")
        if set(self.power) != set(self.cells):
            fail(f"{signoff} and {setup} list different instances")
        for instance, row in self.cells.items():
            if self.power[instance]["cell"] != row["cell"]:
                fail(f"{instance} is {row['cell']} in {setup} but {self.power[instance]['cell']} in {signoff}")

        # Sort every instance into its group, and check that they add up to the run
        self.groups = defaultdict(lambda: dict(cells=0, area=0.0, slvt_area=0.0, dynamic=0.0, leakage=0.0))
        for instance, row in self.cells.items():
            if row["role"] == "fill":
                continue
            power = self.power[instance]
            group = self.groups["partitions" if row["cell"] == "emt_way" else self.group_key(instance, row)]
            group["cells"] += 1
            group["area"] += row["area"]
            group["slvt_area"] += row["area"] if row["vt"] == "SL" else 0.0
            group["dynamic"] += 1e3 * (power["internal"] + power["switching"])
            group["leakage"] += 1e3 * power["leakage"]
            added = self.memory_mw.get(row["cell"], 0.0)
            if added:
                self.groups["added"]["dynamic"] += added
        total = sum(group["dynamic"] + group["leakage"] for group in self.groups.values())
        if way is not None:
            total += COPIES * way.total()
        if abs(total - self.figures["power_mw"]) > TOLERANCE_MW:
            fail(f"{name}: the groups add up to {total:.3f} mW, the run gives {self.figures['power_mw']:.3f} mW")
        progress(f"{name}: the groups add up to the run's {self.figures['power_mw']:.2f} mW")

    def total(self):
        return self.figures["power_mw"]

    def dynamic(self):
        # The Liberty power that toggles, without the memories' fixed figures
        return sum(group["dynamic"] for key, group in self.groups.items() if key != "added")

    def threshold_cost(self, typical, kit):
        # Estimate what each group's SLVT and LVT cells draw above their RVT twins
        logic = [row for row in self.cells.values() if row["role"] == "logic"]
        slew = statistics.median(row["slew"] for row in logic)
        load = statistics.median(row["load"] for row in logic)
        costs = defaultdict(lambda: [0.0, 0.0])
        missing = 0
        silent = 0
        for instance, row in self.cells.items():
            if row["vt"] not in ("SL", "L") or row["role"] in ("fill", "macro"):
                continue
            twin = kit.twin(row["cell"], "R")
            if twin is None:
                missing += 1
                continue
            power = self.power[instance]
            key = self.group_key(instance, row)
            leakage = power["leakage"] * (1.0 - typical.leakage(twin) / typical.leakage(row["cell"]))
            energy = typical.energy(row["cell"], slew, load)
            internal = power["internal"] * (1.0 - typical.energy(twin, slew, load) / energy) if energy > 0 else 0.0
            switching = 0.0
            twin_pins = typical.capacitance(twin)
            for pin, capacitance in typical.capacitance(row["cell"]).items():
                rate = self.rates.get(f"{instance}.{pin}")
                if rate is None:
                    silent += 1
                    continue
                switching += 0.5 * (capacitance - twin_pins.get(pin, capacitance)) * 1e-15 * typical.volts ** 2 * rate
            costs[key][0] += 1e3 * (internal + switching)
            costs[key][1] += 1e3 * leakage
        if missing:
            progress(f"{self.name}: {missing} SLVT or LVT cells have no RVT twin and are left out")
        if silent:
            progress(f"{self.name}: {silent} input pins of SLVT or LVT cells have no activity and add no switching power")
        return costs

    def group_key(self, instance, row):
        if row["role"] == "repair":
            return "hold" if power_breakdown.REPAIR.match(instance).group(1) == "hold" else "repair"
        return ROLE_GROUPS[row["role"]]

    def classes(self):
        rows = {}
        for vt, label in CLASSES:
            names = [name for name, row in self.cells.items() if row["vt"] == vt and row["role"] != "fill"]
            rows[label] = (len(names), sum(self.cells[name]["area"] for name in names),
                           1e3 * sum(self.power[name]["leakage"] for name in names))
        return rows


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def split_rows(base, grade, scale, labels, partitions=None):
    # Split each group's change into the clock's share, the memories' figures and the cells'
    rows = []
    sums = [0.0] * 5
    for key, label in labels:
        before, after = base.groups.get(key), grade.groups.get(key)
        if before is None and after is None:
            continue
        before = before or dict(dynamic=0.0, leakage=0.0)
        after = after or dict(dynamic=0.0, leakage=0.0)
        was = before["dynamic"] + before["leakage"]
        now = after["dynamic"] + after["leakage"]
        clock = 0.0 if key == "added" else (scale - 1.0) * before["dynamic"]
        memories = now - was if key == "added" else 0.0
        cells = now - was - clock - memories
        rows.append([label, mw(was), signed(clock), signed(memories), signed(cells), mw(now)])
        for index, value in enumerate((was, clock, memories, cells, now)):
            sums[index] += value
    if partitions:
        own = [sum(level.groups.get("partitions", {}).get(item, 0.0) for item in ("dynamic", "leakage"))
               for level in (base, grade)]
        partitions = [partitions[0] + own[0]] + partitions[1:3] + [partitions[3] + own[1] - own[0],
                                                                  partitions[4] + own[1]]
        rows.append([PARTITIONS] + [mw(partitions[0])] + [signed(value) for value in partitions[1:4]] +
                     [mw(partitions[4])])
        sums = [total + value for total, value in zip(sums, partitions)]
    rows.append(["Total", mw(sums[0], 2), signed(sums[1], 2), signed(sums[2], 2), signed(sums[3], 2),
                 mw(sums[4], 2)])
    return rows, sums


def print_level(top, base, grade, scale, typical, kit, partitions=None):
    labels = [(key, label) for key, label in GROUPS]
    rows, sums = split_rows(base, grade, scale, labels, partitions)
    if abs(sums[0] - base.total()) > TOLERANCE_MW or abs(sums[4] - grade.total()) > TOLERANCE_MW:
        fail(f"{top}: the split gives {sums[0]:.3f} and {sums[4]:.3f} mW, the runs {base.total():.3f} and "
             f"{grade.total():.3f} mW")
    print(heading(f"{top}, power by group, mW", "~"))
    print(table(["Group", f"{base.name}", f"Clock, {scale:.4f}", "Memories' figures", "Cells", f"{grade.name}"],
                rows))
    print(f"The clock column is {scale - 1.0:.4f} of the {base.name} grade's Liberty power that toggles, "
          f"{base.dynamic():.3f} mW of the level's own instances.\n")

    # Cells by group
    rows = []
    for key, label in labels:
        if key in ("macro", "added") or (key not in base.groups and key not in grade.groups):
            continue
        was, now = base.groups.get(key), grade.groups.get(key)
        rows.append([label, f"{was['cells']:,}", f"{now['cells']:,}", f"{was['area']:,.1f}", f"{now['area']:,.1f}",
                     f"{100 * was['slvt_area'] / was['area']:.1f}" if was["area"] else "",
                     f"{100 * now['slvt_area'] / now['area']:.1f}" if now["area"] else ""])
    print(heading(f"{top}, cells by group", "~"))
    print(table(["Group", f"Cells, {base.name}", f"Cells, {grade.name}", f"Area, {base.name}, um2",
                 f"Area, {grade.name}, um2", f"SLVT area, {base.name}, %", f"SLVT area, {grade.name}, %"], rows))

    # Threshold classes
    was, now = base.classes(), grade.classes()
    rows = [[label, f"{was[label][0]:,}", f"{was[label][1]:,.1f}", mw(was[label][2], 4), f"{now[label][0]:,}",
             f"{now[label][1]:,.1f}", mw(now[label][2], 4)] for _, label in CLASSES]
    # Count the SLVT share without the spare cells
    shares = []
    for level in (base, grade):
        kept = [row for row in level.cells.values() if row["vt"] != "none" and row["role"] not in ("fill", "spare")]
        slvt = [row for row in kept if row["vt"] == "SL"]
        cells, area = len(kept), sum(row["area"] for row in kept)
        shares.append((100 * len(slvt) / cells, 100 * sum(row["area"] for row in slvt) / area, cells, area))
    rows.append(["Cells less spares", f"{shares[0][2]:,}", f"{shares[0][3]:,.1f}", "", f"{shares[1][2]:,}",
                 f"{shares[1][3]:,.1f}", ""])
    rows.append(["SLVT share, %", f"{shares[0][0]:.1f}", f"{shares[0][1]:.1f}", "", f"{shares[1][0]:.1f}",
                 f"{shares[1][1]:.1f}", ""])
    holds = [level.groups.get("hold", dict(cells=0, area=0.0, dynamic=0.0, leakage=0.0)) for level in (base, grade)]
    rows.append(["Hold buffers (power, mW)"] + [item for hold in holds for item in (
        f"{hold['cells']:,}", f"{hold['area']:,.1f}", mw(hold["dynamic"] + hold["leakage"]))])
    print(heading(f"{top}, standard cells by threshold", "~"))
    print(table(["Class", f"Cells, {base.name}", f"Area, {base.name}, um2", f"Leakage, {base.name}, mW",
                 f"Cells, {grade.name}", f"Area, {grade.name}, um2", f"Leakage, {grade.name}, mW"], rows))

    # What the thresholds cost above RVT twins
    costs = [base.threshold_cost(typical, kit), grade.threshold_cost(typical, kit)]
    rows = []
    sums = [0.0] * 4
    for key, label in labels:
        if not any(key in cost for cost in costs):
            continue
        was = costs[0].get(key, [0.0, 0.0])
        now = costs[1].get(key, [0.0, 0.0])
        scaled = scale * was[0] + was[1]
        added = now[0] + now[1] - scaled
        rows.append([label, mw(was[0] + was[1]), mw(scaled), mw(now[0] + now[1]), signed(added)])
        for index, value in enumerate((was[0] + was[1], scaled, now[0] + now[1], added)):
            sums[index] += value
    rows.append(["Total"] + [mw(value) for value in sums[:3]] + [signed(sums[3])])
    print(heading(f"{top}, SLVT and LVT cells above their RVT twins, mW", "~"))
    print(table(["Group", f"{base.name}", f"{base.name} with the clock", f"{grade.name}", "Added by the grade"],
                rows))
    return sums[3]


def main():
    parser = argparse.ArgumentParser(description="Print a grade's power against the base grade's, level by level")
    for side in ("base", "grade"):
        parser.add_argument(f"--{side}-mhz", required=True, type=int, help=f"the {side} grade's clock, MHz")
        for key in ("way", "slice"):
            parser.add_argument(f"--{side}-{key}-setup", required=True, help=f"slow-corner slack table of the {key}")
            parser.add_argument(f"--{side}-{key}-signoff", required=True, help=f"sign-off run folder of the {key}")
        parser.add_argument(f"--{side}-limits", action="append", required=True,
                            help="a locked limits file of the grade, for the memories' figures")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
    options = parser.parse_args()
    power_breakdown.fail = fail
    power_bound.fail = fail

    scale = options.grade_mhz / options.base_mhz
    progress(f"the clock scales the toggling power by {options.grade_mhz}/{options.base_mhz}")
    levels = {}
    for side in ("base", "grade"):
        name = f"{getattr(options, f'{side}_mhz') / 1000:g} GHz"
        limits = getattr(options, f"{side}_limits")
        way = Grade(name, getattr(options, f"{side}_way_setup"), getattr(options, f"{side}_way_signoff"), limits)
        top = Grade(name, getattr(options, f"{side}_slice_setup"), getattr(options, f"{side}_slice_signoff"), limits,
                    way)
        levels[side] = (way, top)
    progress(f"reading the typical libraries from {options.lib_dir}")
    typical = Liberty(options.lib_dir, "TT")
    kit = Kit(typical)

    base_way, base_top = levels["base"]
    grade_way, grade_top = levels["grade"]
    print(heading(f"Power of the {grade_way.name} grade against the {base_way.name} grade", "="))
    print_level("emt_way", base_way, grade_way, scale, typical, kit)

    # The partitions enter the top with their own split
    was, now = COPIES * base_way.total(), COPIES * grade_way.total()
    clock = COPIES * (scale - 1.0) * base_way.dynamic()
    memories = COPIES * (grade_way.groups["added"]["dynamic"] - base_way.groups["added"]["dynamic"])
    partitions = [was, clock, memories, now - was - clock - memories, now]
    print_level("emt_slice", base_top, grade_top, scale, typical, kit, partitions)

    for level in (base_way, grade_way, base_top, grade_top):
        for key in ("internal_power_mw", "switching_power_mw", "workload_ns", "workload_energy_nj"):
            if not isinstance(level.figures.get(key), (int, float)):
                fail(f"{level.name}: the sign-off run has no figure {key}")
    rows = []
    for label, key in (("Total", "power_mw"), ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
                       ("Leakage", "leakage_power_mw"), ("Workload, ns", "workload_ns"),
                       ("Energy, nJ", "workload_energy_nj")):
        rows.append([label] + [f"{level.figures[key]:,.3f}" for level in (base_way, grade_way, base_top, grade_top)])
    print(heading("Sign-off figures", "~"))
    print(table(["Figure"] + [f"``{top}`` {level.name}" for top, level in
                              (("emt_way", base_way), ("emt_way", grade_way), ("emt_slice", base_top),
                               ("emt_slice", grade_top))], rows))


if __name__ == "__main__":
    main()
