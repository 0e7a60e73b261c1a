#!/usr/bin/env python3
# Power-recovery bound of a level

import argparse
import bisect
import functools
import gzip
import importlib.util
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TOPS = {"way": "emt_way", "slice": "emt_slice"}
MARGIN_PS = 50.0
CLASSES = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
ROLES = {"logic", "register", "port_register", "repair", "tree", "gate", "spare", "tie", "fill", "macro"}
SWAPPED = {"logic", "register", "repair"}
TIMING_REPAIR = {"rebuffer", "split", "hold"}
LIBRARY_GROUPS = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]
REPAIR_KINDS = {"rebuffer": "rebuffer", "split": "split", "load_slew": "load and slew", "max_length": "max length",
                "wire": "long wire", "hold": "hold", "input": "input port", "output": "output port"}

# Allow this gap between a run's figure and the sum of its instances
TOLERANCE_W = 1e-5

# Sizes that the layout bars, and the flop without a scan twin
BARRED = re.compile(r"x1p|xp|^DFFHQx4")
MASTER = re.compile(r"^(?P<family>[A-Z0-9]+?)x(?P<size>\d*p?\d+)(?P<variant>f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
SKIPPED_ARCS = re.compile(r"^(setup|hold|recovery|removal|min_pulse|minimum_period|nochange|skew|non_seq)")


def fail(message):
    sys.exit(f"power bound: {message}")


def progress(message):
    print(f"power bound: {message}", file=sys.stderr)


def load_breakdown():
    path = os.path.join(SCRIPTS, "power_breakdown.py")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    specification = importlib.util.spec_from_file_location("power_breakdown", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    module.fail = fail
    return module


def read_table(path, header, columns):
    # Read a tab-separated table whose header and every field must parse
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as handle:
        found = handle.readline().rstrip("\n").split("\t")
        if found != header:
            fail(f"{path} has an unknown header: {' '.join(found)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
            try:
                rows.append([convert(field) for convert, field in zip(columns, fields)])
            except ValueError as error:
                fail(f"{path}, line {number}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def choice(values):
    def convert(text):
        if text not in values:
            raise ValueError(f"'{text}' is not one of {', '.join(sorted(values))}")
        return text
    return convert


def read_slack(path, check):
    header = ["instance", "cell", "vt", "area_um2", f"{check}_ps", "slew_ps", "load_ff", "role"]
    columns = [str, str, choice({"R", "L", "SL", "none"}), float, float, float, float, choice(ROLES)]
    rows = read_table(path, header, columns)
    return {row[0]: dict(cell=row[1], vt=row[2], area=row[3], slack=row[4], slew=row[5], load=row[6], role=row[7])
            for row in rows}


def read_power(folder):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = read_table(os.path.join(folder, "power", "instances.tsv"), header, [str, str, float, float, float, float])
    return {row[0]: dict(cell=row[1], internal=row[2], switching=row[3], leakage=row[4], total=row[5]) for row in rows}


def read_activity(folder):
    # Read each pin's transitions a second from the sign-off's annotation
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    line_format = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = line_format.match(line.rstrip("\n"))
            if not match or not re.fullmatch(r"[\d.e+-]+", match.group(2)):
                fail(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
            rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{path} holds no activity")
    return rates


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    figures = json.load(open(path)).get("figures", {})
    for key in ("power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


class Liberty:
    """Cells of one corner's kit libraries, parsed when first asked for."""

    TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+)', re.S)

    def __init__(self, lib_dir, corner):
        self.texts, self.cells, self.parsed, self.templates = [], {}, {}, {}
        for _, threshold in CLASSES:
            for group, date in LIBRARY_GROUPS:
                base = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{date}.lib")
                path = next((name for name in (base + ".gz", base) if os.path.isfile(name)), None)
                if not path:
                    fail(f"{base}(.gz) is missing")
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    text = handle.read()
                self.texts.append(text)
                for template, body in re.findall(r"(?:lu_table_template|power_lut_template)\s*\((\w+)\)\s*\{([^}]*)\}",
                                                 text):
                    self.templates[template] = re.findall(r"variable_\d\s*:\s*(\w+)", body)
                for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                    self.cells[match.group(1)] = (len(self.texts) - 1, match.end())
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.texts[0])
        if not voltage:
            fail(f"no nom_voltage in the {corner} libraries")
        self.volts = float(voltage.group(1))

    def parse(self, tokens, index):
        attributes, groups = {}, []
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                attributes[name] = tokens[index + 2].strip('"')
                index += 3
            elif tokens[index + 1] == "(":
                index += 2
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(tokens[index].strip('"'))
                    index += 1
                index += 1
                if tokens[index] == "{":
                    body, index = self.parse(tokens, index + 1)
                    groups.append((name, arguments, body))
                    continue
                attributes[name] = arguments
            else:
                raise ValueError(f"unexpected '{tokens[index + 1]}' after '{name}'")
            if tokens[index] == ";":
                index += 1
        return (attributes, groups), index + 1

    def cell(self, name):
        if name not in self.parsed:
            if name not in self.cells:
                fail(f"cell {name} is in no library")
            text, start = self.cells[name]
            text = self.texts[text]
            end = text.find("\n  cell (", start)
            tokens = [token for token in self.TOKEN.findall(text[start:end if end > 0 else len(text)]) if token]
            try:
                self.parsed[name] = self.parse(tokens + ["}"], 0)[0]
            except (ValueError, IndexError) as error:
                fail(f"cannot read the Liberty of {name}: {error}")
        return self.parsed[name]

    def pins(self, name):
        return {arguments[0]: body for kind, arguments, body in self.cell(name)[1] if kind == "pin"}

    def lookup(self, table, slew, load):
        # Interpolate a table at an input slew (ps) and a load (fF), inside its range
        attributes, _ = table[2]
        if table[1][0] == "scalar":
            return float(attributes["values"][0])
        variables = self.templates.get(table[1][0], [])
        axes = [[float(value) for value in attributes[key][0].split(",")]
                for key in ("index_1", "index_2") if key in attributes]
        values = [[float(value) for value in row.split(",")] for row in attributes["values"]]
        if len(axes) == 1 or (len(values) == 1 and len(axes) == 2):
            if variables[:1] and variables[0] not in ("input_net_transition", "input_transition_time"):
                fail(f"table template {table[1][0]} starts with {variables[0]}")
            return self.line(axes[0], values[0], slew)
        if variables[:2] != ["input_net_transition", "total_output_net_capacitance"] and \
                variables[:2] != ["input_transition_time", "total_output_net_capacitance"]:
            fail(f"table template {table[1][0]} has the variables {variables}")
        rows = [self.line(axes[1], row, load) for row in values]
        return self.line(axes[0], rows, slew)

    @staticmethod
    def line(axis, values, point):
        point = min(max(point, axis[0]), axis[-1])
        upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
        low, high = axis[upper - 1], axis[upper]
        share = 0.0 if high == low else (point - low) / (high - low)
        return values[upper - 1] + share * (values[upper] - values[upper - 1])

    @functools.lru_cache(maxsize=None)
    def leakage(self, name):
        attributes, groups = self.cell(name)
        if "cell_leakage_power" in attributes:
            return float(attributes["cell_leakage_power"])
        states = [body[0] for kind, _, body in groups if kind == "leakage_power"]
        plain = [float(state["value"]) for state in states if "when" not in state]
        if plain:
            return sum(plain)
        if not states:
            fail(f"{name} has no leakage power")
        return statistics.mean(float(state["value"]) for state in states)

    @functools.lru_cache(maxsize=None)
    def delay(self, name, slew, load):
        # Mean of the rise and fall delays of every arc to an output
        delays = []
        for pin in self.pins(name).values():
            if pin[0].get("direction") != "output":
                continue
            for kind, _, body in pin[1]:
                if kind == "timing" and not SKIPPED_ARCS.match(body[0].get("timing_type", "combinational")):
                    tables = [table for table in body[1] if table[0] in ("cell_rise", "cell_fall")]
                    delays += [self.lookup(table, slew, load) for table in tables]
        if not delays:
            fail(f"{name} has no delay arc")
        return statistics.mean(delays)

    @functools.lru_cache(maxsize=None)
    def energy(self, name, slew, load):
        # Sum over the pins of the mean internal energy of a transition
        total = 0.0
        for pin in self.pins(name).values():
            values = []
            for kind, _, body in pin[1]:
                if kind == "internal_power":
                    tables = [table for table in body[1] if table[0] in ("rise_power", "fall_power", "power")]
                    values += [self.lookup(table, slew, load) for table in tables]
            if values:
                total += statistics.mean(values)
        return total

    @functools.lru_cache(maxsize=None)
    def capacitance(self, name):
        return {pin: float(body[0]["capacitance"]) for pin, body in self.pins(name).items()
                if body[0].get("direction") == "input" and "capacitance" in body[0]}


def size_of(text):
    return float(text.replace("p", ".") if not text.startswith("p") else "0" + text.replace("p", "."))


def master(name):
    match = MASTER.match(name)
    if not match:
        fail(f"cannot read the family and size of {name}")
    return match


class Kit:
    """The sizes of each family at each threshold, from the typical libraries."""

    def __init__(self, typical):
        self.members = defaultdict(list)
        for name in typical.cells:
            match = MASTER.match(name)
            if match:
                self.members[(match["family"], match["vt"])].append((size_of(match["size"]), name))
        for members in self.members.values():
            members.sort()

    def smaller(self, name, vt):
        # The allowed cells of the same function at a threshold, no larger than
        # this one, and its own twin even where the layout bars its size
        match = master(name)
        twin = self.twin(name, vt)
        members = [member for size, member in self.members.get((match["family"], vt), [])
                   if size <= size_of(match["size"]) and (member == twin or not BARRED.search(member))]
        if not members:
            fail(f"{name} has no {vt} cell of an allowed size as small")
        return members

    def twin(self, name, vt):
        match = master(name)
        twin = f"{match['family']}x{match['size']}{match['variant']}_ASAP7_75t_{vt}"
        return twin if any(member == twin for _, member in self.members.get((match["family"], vt), [])) else None

    def step_down(self, name):
        match = master(name)
        members = [member for size, member in self.members.get((match["family"], match["vt"]), [])
                   if size < size_of(match["size"]) and not BARRED.search(member)]
        return members[-1] if members else None


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def mw(watts, digits=3):
    return f"{watts * 1e3:.{digits}f}"


def group_of(breakdown, level, name, cell, role):
    # Name the groups of release 1.3's power record
    patterns = breakdown.WAY_GROUPS if level == "way" else breakdown.SLICE_GROUPS
    if cell == "emt_way":
        return "partitions ``u_way0`` to ``u_way3`` (emt_way)"
    if breakdown.MACRO.match(cell):
        return f"``{name}`` ({cell})"
    if role in ("tree", "gate"):
        return "clock gates (ICG)" if breakdown.GATE.match(cell) else "clock tree buffers"
    if role == "spare":
        return "spare cells"
    if breakdown.FLOP.match(cell) or breakdown.GATE.match(cell):
        label = next((label for label, pattern in patterns if re.search(pattern, name)), None)
        if label:
            return label
    if breakdown.FLOP.match(cell):
        return "other registers"
    if breakdown.BUFFER.match(cell) and breakdown.REPAIR.match(name):
        return "buffers of placement, timing and hold repair"
    return "logic and tie cells (flat names, no module)"


class Level:
    """A level's slack tables joined with its sign-off run."""

    def __init__(self, options, breakdown):
        self.key, self.top, self.breakdown = options.level, TOPS[options.level], breakdown
        self.setup = read_slack(options.setup, "setup")
        self.hold = read_slack(options.hold, "hold")
        progress(f"read {len(self.setup):,} cells from {options.setup} and {options.hold}")
        if set(self.setup) != set(self.hold) or any(self.setup[name]["cell"] != self.hold[name]["cell"]
                                                    for name in self.setup):
            fail(f"{options.setup} and {options.hold} list different cells")
        self.power = read_power(options.signoff)
        self.rates = read_activity(options.signoff)
        self.figures = read_figures(options.signoff)
        progress(f"read {len(self.power):,} instances and {len(self.rates):,} pin activities from {options.signoff}")
        if set(self.power) != set(self.setup):
            differ = sorted(set(self.power) ^ set(self.setup))
            fail(f"{options.signoff}/power/instances.tsv and {options.setup} differ in {len(differ)} instances, "
                 f"first {differ[0]}")
        for name, row in self.setup.items():
            if self.power[name]["cell"] != row["cell"]:
                fail(f"{name} is {row['cell']} in {options.setup} but {self.power[name]['cell']} in the sign-off run")
            if row["role"] == "repair" and not breakdown.REPAIR.match(name):
                fail(f"{name} is a repair buffer in {options.setup} but not by the breakdown's names")
        self.way_w = read_figures(options.way_signoff)["power_mw"] * 1e-3 if options.way_signoff else 0.0

        # Tell whether the run's figure holds the partitions, from what its instances add up to
        self.own_w = sum(self.watts(name) for name, row in self.power.items() if row["cell"] != "emt_way")
        total_w = sum(self.watts(name) for name in self.power)
        run_w = self.figures["power_mw"] * 1e-3
        if abs(run_w - total_w) > TOLERANCE_W and abs(run_w - self.own_w) > TOLERANCE_W:
            fail(f"the instances add up to {1e3 * total_w:.2f} mW, or {1e3 * self.own_w:.2f} mW without the "
                 f"partitions, but the run gives {self.figures['power_mw']:.2f} mW")
        progress(f"the instances add up to the run's {self.figures['power_mw']:.2f} mW")
        if total_w > self.own_w:
            holds = "holds" if abs(run_w - total_w) <= TOLERANCE_W else "leaves out"
            progress(f"the run's figure {holds} the partitions, at {1e3 * self.way_w:.2f} mW each")

    def watts(self, name):
        # A cell's power with the partition's figure or a memory's specification added
        cell = self.power[name]["cell"]
        added = self.way_w if cell == "emt_way" else self.breakdown.SPEC_MW.get(cell, 0.0) * 1e-3
        return self.power[name]["total"] + added

    def free(self, name):
        return self.setup[name]["slack"] > MARGIN_PS

    def kind(self, name):
        return self.breakdown.REPAIR.match(name).group(1)


def leakage_table(level):
    rows = []
    leakage_total = sum(row["leakage"] for row in level.power.values())
    kinds = [(label, lambda row, vt=vt: row["vt"] == vt and row["role"] != "fill") for vt, label in CLASSES]
    kinds += [("fill, decap and tap", lambda row: row["role"] == "fill"),
              ("macros", lambda row: row["role"] == "macro")]
    for label, test in kinds + [("Total", lambda row: True)]:
        names = [name for name, row in level.setup.items() if test(row)]
        leakage = sum(level.power[name]["leakage"] for name in names)
        rows.append([label, f"{len(names):,}", f"{sum(level.setup[name]['area'] for name in names):,.1f}",
                     mw(leakage, 4), f"{100 * leakage / leakage_total:.1f}"])
    print(heading("Leakage by threshold"))
    print(table(["Class", "Cells", "Area, um2", "Leakage, mW", "Share, %"], rows))
    print(f"The sign-off run gives {level.figures['leakage_power_mw']:.3f} mW of leakage for {level.top}.\n")


def group_table(level):
    groups = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, row in level.setup.items():
        if row["role"] == "fill":
            continue
        group = groups[group_of(level.breakdown, level.key, name, row["cell"], row["role"])]
        group[0] += 1
        group[1] += level.watts(name)
        if level.free(name):
            group[2] += 1
            group[3] += level.watts(name)
    rows = [[label, f"{cells:,}", mw(watts), f"{free:,}", mw(free_w)]
            for label, (cells, watts, free, free_w) in sorted(groups.items(), key=lambda item: -item[1][1])]
    print(heading(f"Power of cells with more than {MARGIN_PS:.0f} ps of setup slack"))
    print(table(["Group", "Cells", "Power, mW", f"Cells over {MARGIN_PS:.0f} ps", f"Power over {MARGIN_PS:.0f} ps, mW"],
                rows))


def repair_table(level):
    # Print the repair buffers by kind, and return those with setup and hold slack
    kinds = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    removable = set()
    for name, row in level.setup.items():
        if row["role"] != "repair":
            continue
        kind = kinds[REPAIR_KINDS[level.kind(name)]]
        watts = level.power[name]["total"]
        kind[0] += 1
        kind[1] += watts
        if level.free(name):
            kind[2] += 1
            kind[3] += watts
            if level.hold[name]["slack"] > MARGIN_PS:
                kind[4] += 1
                kind[5] += watts
                removable.add(name)
    rows = [[label, f"{row[0]:,}", mw(row[1]), f"{row[2]:,}", mw(row[3]), f"{row[4]:,}", mw(row[5])]
            for label, row in sorted(kinds.items(), key=lambda item: -item[1][1])]
    print(heading("Repair buffers by kind"))
    print(table(["Kind", "Cells", "Power, mW", f"Setup over {MARGIN_PS:.0f} ps", "Power, mW",
                 f"Setup and hold over {MARGIN_PS:.0f} ps", "Power, mW"], rows))
    return removable


def bound_table(level, removable, typical, kit):
    logic = [row for row in level.setup.values() if row["role"] == "logic"]
    slew = statistics.median(row["slew"] for row in logic)
    load = statistics.median(row["load"] for row in logic)
    missing_rates = set()

    def saving(name, cell, target):
        # Add up the leakage, internal and switching power that one swap saves
        now = level.power[name]
        leakage = now["leakage"] * (1.0 - typical.leakage(target) / typical.leakage(cell))
        energy = typical.energy(cell, slew, load)
        internal = now["internal"] * (1.0 - typical.energy(target, slew, load) / energy) if energy > 0 else 0.0
        switching = 0.0
        target_pins = typical.capacitance(target)
        for pin, capacitance in typical.capacitance(cell).items():
            if pin not in target_pins:
                fail(f"{target} has no pin {pin} of {cell}")
            rate = level.rates.get(f"{name}.{pin}")
            if rate is None:
                missing_rates.add(f"{name}.{pin}")
                continue
            switching += 0.5 * (capacitance - target_pins[pin]) * 1e-15 * typical.volts ** 2 * rate
        return leakage, internal, switching

    saved = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in level.setup.items():
        if row["role"] not in SWAPPED or name in removable or not level.free(name):
            continue
        choices = [saving(name, row["cell"], target) for target in kit.smaller(row["cell"], "R")]
        best = max(choices, key=sum)
        entry = saved[dict(CLASSES)[row["vt"]]]
        entry[0] += 1
        entry[1] += level.power[name]["leakage"]
        if sum(best) > 0:
            for index, watts in enumerate(best):
                entry[2 + index] += watts
    if missing_rates:
        progress(f"{len(missing_rates)} input pins of swapped cells have no activity and save no switching power")

    rows = []
    for _, label in CLASSES:
        cells, leakage, leakage_saved, internal, switching = saved[label]
        rows.append([f"from {label}", f"{cells:,}", mw(leakage, 4), mw(leakage_saved, 4), mw(internal), mw(switching),
                     mw(leakage_saved + internal + switching)])
    swap_w = sum(sum(entry[2:]) for entry in saved.values())
    timing = {name for name in removable if level.kind(name) in TIMING_REPAIR}
    rules = removable - timing
    for label, names in (("timing repair buffers that could go (rebuffer, split, hold)", timing),
                         ("electrical and port buffers with that slack", rules)):
        rows.append([label, f"{len(names):,}", mw(sum(level.power[name]["leakage"] for name in names), 4), "", "", "",
                     mw(sum(level.power[name]["total"] for name in names))])
    timing_w = sum(level.power[name]["total"] for name in timing)
    rules_w = sum(level.power[name]["total"] for name in rules)
    rows.append(["Bound", "", "", "", "", "", mw(swap_w + timing_w + rules_w)])
    print(heading("Bound of a swap to the smallest RVT cell"))
    print(table(["Cells", "Count", "Leakage now, mW", "Leakage saved, mW", "Internal saved, mW",
                 "Switching saved, mW", "Saved, mW"], rows))
    print(f"Every logic cell, register and repair buffer with more than {MARGIN_PS:.0f} ps of setup slack at SS is "
          f"taken to the RVT cell of its function that saves the most, of its own size or smaller and of a size "
          f"that the layout allows (or its own RVT twin). That is usually the smallest size, but some smaller ASAP7 "
          f"cells (XOR2x1, XNOR2x1 and several buffers) have larger inputs, so the switching power saved can be "
          f"negative. Clock tree cells, clock gates, spare cells, tie cells and port registers keep their cells. "
          f"The leakage saved is the cell's leakage in the sign-off run times one less the ratio of the two cells' "
          f"state-independent leakage at TT. The internal power saved scales by the ratio of the two cells' "
          f"internal energy at TT, summed over their pins at the median slew ({slew:.1f} ps) and load "
          f"({load:.2f} fF) of the level's logic cells. The switching power saved is the smaller input "
          f"capacitance charged at each input pin's toggle rate, in the nets that drive the cell, because the "
          f"cell's own net keeps its load. A repair buffer with more than {MARGIN_PS:.0f} ps of setup slack at SS "
          f"and of hold slack at FF is counted as removed, with all its own power, and not swapped. Load, slew, "
          f"length and port buffers are there for the electrical limits and the port budgets rather than for "
          f"slack, so their row is an outer limit that slack alone does not free.\n")
    print(f"Slack is the worst over a cell's pins, but every cell on a path is counted as if it alone took the "
          f"path's slack, so the bound is an upper one. The level's own power is {1e3 * level.own_w:.2f} mW, and "
          f"the bound is {100 * (swap_w + timing_w + rules_w) / level.own_w:.1f}% of it, "
          f"{100 * (swap_w + timing_w) / level.own_w:.1f}% without the electrical and port buffers.\n")


def delay_table(level, slow, kit):
    counts = defaultdict(list)
    for row in level.setup.values():
        if row["role"] in SWAPPED | {"port_register"}:
            match = master(row["cell"])
            counts[f"{match['family']}x{match['size']}{match['variant']}"].append(row)

    # Take the commonest cells, and the commonest of those that have a smaller size
    common = sorted(counts, key=lambda base: -len(counts[base]))
    common = [base for base in common if kit.twin(f"{base}_ASAP7_75t_R", "R")]
    larger = [base for base in common[10:] if kit.step_down(f"{base}_ASAP7_75t_R")]
    rows = []
    for base in common[:10] + larger[:4]:
        members = counts[base]
        point = (statistics.median(row["slew"] for row in members), statistics.median(row["load"] for row in members))
        rvt = f"{base}_ASAP7_75t_R"
        delays = {vt: slow.delay(kit.twin(rvt, vt), *point) if kit.twin(rvt, vt) else None for vt, _ in CLASSES}
        smaller = kit.step_down(rvt)
        step = slow.delay(smaller, *point) - delays["R"] if smaller else None
        shares = defaultdict(int)
        for row in members:
            shares[row["vt"]] += 1
        mix = ", ".join(f"{shares[vt]:,} {label}" for vt, label in CLASSES if shares[vt])
        added_sl = delays["R"] - delays["SL"] if delays["SL"] is not None else None
        rows.append([base, mix, f"{point[0]:.1f}", f"{point[1]:.2f}", f"{delays['R']:.1f}",
                     f"{added_sl:+.1f}" if added_sl is not None else "none",
                     f"{delays['R'] - delays['L']:+.1f}" if delays["L"] is not None else "none",
                     f"{step:+.1f} (x{master(smaller)['size']})" if smaller else "smallest",
                     f"{math.floor(MARGIN_PS / added_sl)}" if added_sl and added_sl > 0 else ""])
    print(heading("Delay added by one swap at SS"))
    print(table(["Cell", "Cells in the level", "Slew, ps", "Load, fF", "RVT delay, ps", "SLVT to RVT, ps",
                 "LVT to RVT, ps", "One size down at RVT, ps", f"SLVT swaps in {MARGIN_PS:.0f} ps"], rows))
    print("Each delay is the mean of the rise and fall delays of the cell's arcs to its outputs (clock to output "
          "for a register) in the SS libraries, at the median input slew and output load of the level's cells of "
          "that size. A smaller cell also loads its driver less, which this leaves out.\n")


def main():
    parser = argparse.ArgumentParser(description="Print the bound of what slack can buy back in a level's power")
    parser.add_argument("--level", required=True, choices=sorted(TOPS))
    parser.add_argument("--setup", required=True, help="slow-corner slack table of the level")
    parser.add_argument("--hold", required=True, help="fast-corner slack table of the level")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--way-signoff", help="the partition's sign-off run folder, for the top's partitions")
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
    parser.add_argument("--limits", action="append", default=[],
                        help="a locked limits file whose power.macro_mw gives the memories' added power")
    options = parser.parse_args()
    if options.level == "slice" and not options.way_signoff:
        fail("the top needs --way-signoff for its partitions' figure")

    breakdown = load_breakdown()
    if options.limits:
        figures = breakdown.read_memory_figures(options.limits)
        breakdown.SPEC_MW.update(figures)
        progress("memories added at " + ", ".join(f"{cell} {value:g} mW" for cell, value in sorted(figures.items())))
    level = Level(options, breakdown)
    progress(f"reading the typical and slow libraries from {options.lib_dir}")
    typical = Liberty(options.lib_dir, "TT")
    slow = Liberty(options.lib_dir, "SS")
    kit = Kit(typical)

    print(heading(f"Power-recovery bound of {level.top}", "="))
    leakage_table(level)
    group_table(level)
    removable = repair_table(level)
    bound_table(level, removable, typical, kit)
    delay_table(level, slow, kit)


if __name__ == "__main__":
    main()
