#!/usr/bin/env python3
# Power of release 1.3 against release 1.2

import argparse
import importlib.util
import os
import re
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
RECORD = os.path.join(ROOT, "runs", "power-1.rst")
NETLISTS = {
    "way": os.path.join(ROOT, "build/emt_way/flow/results/asap7/emt_way/base/6_final.v"),
    "slice": os.path.join(ROOT, "build/emt_slice/results/asap7/emt_slice/base/6_final.v"),
}
TOPS = {"way": "emt_way", "slice": "emt_slice"}
COPIES = 4

# Allow this gap, in mW, between the top's macro figure and the parts it is made of
MACRO_TOLERANCE_MW = 0.01

FIGURES = [
    ("Total", "power_mw"), ("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
    ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw"),
    ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
    ("Leakage", "leakage_power_mw"),
]
REPORT_KEYS = [key for _, key in FIGURES] + ["workload_ns", "workload_energy_nj"]
GROUP_HEADER = ["Group", "Cells", "Flops", "Internal", "Switching", "Leakage", "Added", "Total", "Share, %"]
BOUND_HEADER = ["Item", "Level", "Copies", "Bound each, mW", "Bound in the slice, mW", "Run"]
PARTITIONS = "partitions ``u_way0`` to ``u_way3`` (emt_way)"

# Know release 1.2's clock gates by the instance names of their wrappers
OLD_GATES = {
    "way": [r"u_hit_map\.g_bank\[\d+\]", r"u_fence_map\.g_bank\[\d+\]"],
    "slice": [r"u_overflow_bank\.gen_entry\[\d+\]\.u_gate", r"u_key_stage\.u_fields_gate",
              r"u_sequencer\.u_load_gate", r"u_park_queue\.u_map_gate", r"u_merge\.u_answer_gate",
              r"u_core_regs\.u_settings_gate", r"u_core_regs\.u_locate_gate",
              r"u_reg_port\.(?!u_cmd_fifo\.u_ram\.)\S+"],
}
REGISTER_FILES = [
    "u_park_queue.u_ram.u_ram_high", "u_park_queue.u_ram.u_ram_low",
    "u_reg_port.u_cmd_fifo.u_ram.u_ram_high", "u_reg_port.u_cmd_fifo.u_ram.u_ram_low",
]
REGISTER_FILE_PINS = ["rclk", "wclk"]


def fail(message):
    sys.exit(f"power compare: {message}")


def progress(message):
    print(message, file=sys.stderr)


def load_breakdown():
    # Load the breakdown script as a module and make its failures speak for this script
    path = os.path.join(SCRIPTS, "power_breakdown.py")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    specification = importlib.util.spec_from_file_location("power_breakdown", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    module.fail = fail
    return module


def heading_of(lines, index):
    # Take a line underlined by one repeated mark at least as long as a heading
    if index + 1 >= len(lines):
        return None
    text, under = lines[index].rstrip(), lines[index + 1].rstrip()
    if text and under and len(set(under)) == 1 and under[0] in "=-~^" and len(under) >= len(text):
        return text
    return None


def read_record(path):
    # Collect every list-table with the heading it stands under
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().split("\n")
    tables = []
    heading = None
    index = 0
    while index < len(lines):
        found = heading_of(lines, index)
        if found:
            heading = found
            index += 2
            continue
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        start = index + 1
        index += 1
        while index < len(lines) and lines[index].startswith("   :"):
            index += 1
        rows = []
        while index < len(lines):
            line = lines[index]
            row = re.match(r"^   \* -(?: (.*))?$", line)
            cell = re.match(r"^     -(?: (.*))?$", line)
            if row:
                rows.append([(row.group(1) or "").strip()])
            elif cell and rows:
                rows[-1].append((cell.group(1) or "").strip())
            elif line.strip() and rows:
                break
            elif line.strip() and not line.startswith("   "):
                fail(f"{path}, line {index + 1}: a list-table without rows")
            index += 1
        if not rows:
            fail(f"{path}, line {start}: a list-table without rows")
        width = len(rows[0])
        for number, row in enumerate(rows):
            if len(row) != width:
                fail(f"{path}: table under '{heading}' has {len(row)} cells in row {number + 1}, "
                     f"not {width}")
        tables.append(dict(heading=heading, header=rows[0], rows=rows[1:]))
    return tables


def find_table(tables, heading, first, path):
    matches = [table for table in tables
               if table["heading"] and table["heading"].startswith(heading) and table["header"][0] == first]
    if len(matches) != 1:
        what = "no" if not matches else f"{len(matches)}"
        fail(f"{path} has {what} table with a first column '{first}' under a heading '{heading}...'")
    return matches[0]


def number(text, where):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


class Record:
    def __init__(self, path):
        progress(f"reading release 1.2's figures from {path}")
        tables = read_record(path)

        # Read the totals and the run names from their column headers
        totals = find_table(tables, "Totals at the typical corner", "mW", path)
        self.runs = {}
        self.figures = {}
        for key, top in TOPS.items():
            columns = [index for index, text in enumerate(totals["header"])
                       if re.fullmatch(rf"{top} \(({top}-\S+)\)", text)]
            if len(columns) != 1:
                fail(f"{path}: the totals table has no single column for {top}")
            column = columns[0]
            self.runs[key] = re.fullmatch(rf"{top} \((\S+)\)", totals["header"][column]).group(1)
            values = {row[0]: row[column] for row in totals["rows"]}
            self.figures[key] = {}
            for label, report_key in FIGURES:
                if label not in values:
                    fail(f"{path}: the totals table has no row '{label}'")
                self.figures[key][report_key] = number(values[label], f"{path}, totals, {label}, {top}")

        # Read each level's groups
        self.groups = {}
        for key, top in TOPS.items():
            table = find_table(tables, f"Groups of {top}, {self.runs[key]}", "Group", path)
            if table["header"] != GROUP_HEADER:
                fail(f"{path}: the groups table of {top} has the columns {table['header']}")
            self.groups[key] = {}
            for row in table["rows"]:
                where = f"{path}, groups of {top}, {row[0]}"
                self.groups[key][row[0]] = (int(number(row[1], where)), number(row[7], where))

        # Read the register file clock pins of the top
        table = find_table(tables, f"Groups of emt_slice, {self.runs['slice']}", "Instance", path)
        header = table["header"]
        if header[:4] != ["Instance", "Pin", "Clock", "Pin power"]:
            fail(f"{path}: the memory clock pin table of emt_slice has the columns {header}")
        self.pins = {}
        for row in table["rows"]:
            name = row[0].strip("`")
            self.pins[(name, row[1])] = (row[2], number(row[3], f"{path}, pin {name} {row[1]}"))
        for name in REGISTER_FILES:
            for pin in REGISTER_FILE_PINS:
                if (name, pin) not in self.pins:
                    fail(f"{path}: the memory clock pin table of emt_slice has no row for {name} {pin}")

        # Read the bounds of each level's items
        table = find_table(tables, "Largest recoverable items", "Item", path)
        if table["header"] != BOUND_HEADER:
            fail(f"{path}: the bound table has the columns {table['header']}")
        self.bounds = {}
        for row in table["rows"]:
            if row[1]:
                self.bounds[(row[1], row[0])] = number(row[3], f"{path}, bound of {row[0]}")
        progress(f"read {len(tables)} tables; release 1.2's runs are {self.runs['way']} and {self.runs['slice']}")


def check_folder(folder):
    # Name the first input of a run folder that is missing
    if not os.path.isdir(folder):
        fail(f"{folder} is not a folder")
    for part in ("report.json", os.path.join("power", "instances.tsv"), os.path.join("activity", "activity.tcl")):
        path = os.path.join(folder, part)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    power = os.path.join(folder, "power")
    if not any(re.match(r"macro\d+\.lib$", name) for name in os.listdir(power)):
        fail(f"{power} holds no macro Liberty (macro*.lib)")


def read_level(breakdown, key, folder, run, netlist):
    try:
        level = breakdown.Level(key, TOPS[key], run, folder, netlist)
    except KeyError as error:
        fail(f"{folder}: no figure or activity for {error} where the breakdown needs one")
    missing = [name for name in REPORT_KEYS if not isinstance(level.figures.get(name), (int, float))]
    if missing:
        fail(f"{folder}/report.json has no figure {', '.join(missing)}")
    return level


def partitions_case(breakdown, way, top):
    # Tell whether the top's macro figure holds the four partitions, from what else it holds
    own_w = 0.0
    for name, (cell, internal, switching, leakage, total) in top.instances.items():
        if breakdown.MACRO.match(cell) and cell != "emt_way":
            own_w += total + breakdown.SPEC_MW.get(cell, 0.0) * 1e-3
    macro = top.figures["macro_power_mw"]
    partitions = COPIES * way.figures["power_mw"]
    rest = macro - 1e3 * own_w
    progress(f"top macro {macro:.3f} mW: own memories {1e3 * own_w:.3f} mW, rest {rest:.3f} mW, "
             f"{COPIES} x partition {partitions:.3f} mW")
    if abs(rest - partitions) <= MACRO_TOLERANCE_MW:
        return True
    if abs(rest) <= MACRO_TOLERANCE_MW:
        return False
    fail(f"the top's macro power of {macro:.3f} mW less its own memories ({1e3 * own_w:.3f} mW) leaves "
         f"{rest:.3f} mW, which is neither 0 nor {COPIES} x the partition's {way.figures['power_mw']:.3f} mW; "
         f"is --way the run that the top's sign-off took?")


def change(before, after, digits):
    return f"{round(after - before, digits) + 0.0:+.{digits}f}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def totals_table(breakdown, record, levels, runs, contained):
    header = ["mW"]
    for key, top in TOPS.items():
        header += [f"{top} 1.2 ({record.runs[key]})", f"{top} 1.3 ({runs[key]})", "Change"]
    rows = []
    for label, report_key in FIGURES:
        row = [label]
        for key in TOPS:
            before, after = record.figures[key][report_key], levels[key].figures[report_key]
            comparable = contained or key != "slice" or report_key not in ("power_mw", "macro_power_mw")
            row += [f"{before:.2f}", f"{after:.2f}", change(before, after, 2) if comparable else "not comparable"]
        rows.append(row)
    if contained:
        before = record.figures["slice"]["power_mw"] - COPIES * record.figures["way"]["power_mw"]
        after = levels["slice"].figures["power_mw"] - COPIES * levels["way"].figures["power_mw"]
        rows.append([f"Top's own (total less {COPIES} x emt_way)", "", "", "",
                     f"{before:.2f}", f"{after:.2f}", change(before, after, 2)])
    return breakdown.table(header, rows)


def group_label(level, label, names):
    if label.startswith("macro "):
        return f"``{names[0]}`` ({level.instances[names[0]][0]})"
    return label


def groups_table(breakdown, record, level, key, contained):
    rows = []
    seen = set()
    for label, names in level.groups.items():
        label = group_label(level, label, names)
        seen.add(label)
        cells_before, before = record.groups[key].get(label, (0, None))
        bound = record.bounds.get((TOPS[key], label))
        bound_text = f"{bound:.3f}" if bound is not None else ""
        if label == PARTITIONS and not contained:
            rows.append((float("inf"), [label, f"{cells_before:,}", f"{len(names):,}", f"{before:.3f}",
                                        "not in the run's figures", "", bound_text]))
            continue
        after = 1e3 * breakdown.group_power(level, names)[4]
        rows.append((after, [label, f"{cells_before:,}", f"{len(names):,}",
                             f"{before:.3f}" if before is not None else "none", f"{after:.3f}",
                             change(before or 0.0, after, 3), bound_text]))
    for label, (cells_before, before) in record.groups[key].items():
        if label not in seen:
            bound = record.bounds.get((TOPS[key], label))
            rows.append((-1.0, [label, f"{cells_before:,}", "0", f"{before:.3f}", "none",
                                change(before, 0.0, 3), f"{bound:.3f}" if bound is not None else ""]))
    rows.sort(key=lambda row: -row[0])
    header = ["Group", "Cells, 1.2", "Cells, 1.3", "Total, 1.2", "Total, 1.3", "Change", "Bound, 1.2"]
    return breakdown.table(header, [row for _, row in rows])


def is_old_gate(key, name):
    wrapper = re.sub(r"\.?u_icg$", "", name)
    return any(re.fullmatch(pattern, wrapper) or re.match(pattern + r"\.", wrapper) for pattern in OLD_GATES[key])


def open_share(level, gate):
    # Divide the edges that a gate lets through by its clock's edges
    for pin in ("CLK", "GCLK"):
        if f"{gate}.{pin}" not in level.activity:
            fail(f"{level.folder}/activity/activity.tcl has no activity for {gate}.{pin}")
    clock = level.activity[f"{gate}.CLK"][0]
    if clock <= 0:
        fail(f"{level.folder}/activity/activity.tcl: {gate}.CLK never toggles")
    return level.activity[f"{gate}.GCLK"][0] / clock


def gate_rows(breakdown, level, key, pin_power):
    # Collect what each clock gate drives, directly or through buffers
    gates = sorted((name for name, (cell, _) in level.netlist.items() if breakdown.GATE.match(cell)), key=natural)
    loads = {gate: dict(flops=0, pins=0, other=0, registers=0.0, buffers=0.0, inner=0) for gate in gates}
    for (name, pin), (root, gate, net) in level.ends.items():
        if gate is None:
            continue
        cell = level.instances[name][0]
        if breakdown.FLOP.match(cell):
            loads[gate]["flops"] += 1
            loads[gate]["registers"] += level.instances[name][4]
        elif breakdown.MEMORY.match(cell):
            if (name, pin) not in pin_power:
                fail(f"no clock energy for {name} {pin} in {level.folder}/power/macro*.lib")
            loads[gate]["pins"] += 1
            loads[gate]["registers"] += pin_power[(name, pin)]
        else:
            loads[gate]["other"] += 1
    for name, (root, gate, net) in level.tree.items():
        if gate is None:
            continue
        if breakdown.GATE.match(level.instances[name][0]):
            loads[gate]["inner"] += 1
        else:
            loads[gate]["buffers"] += level.instances[name][4]
    rows = []
    for gate in gates:
        if gate not in level.tree:
            fail(f"clock gate {gate} of {level.top} is not on a clock tree")
        load = loads[gate]
        if not (load["flops"] or load["pins"] or load["other"] or load["inner"]):
            fail(f"clock gate {gate} of {level.top} drives no clock pin")
        rows.append(dict(gate=gate, root=level.tree[gate][0], new=not is_old_gate(key, gate),
                         share=open_share(level, gate), power=level.instances[gate][4], **load))
    return rows


def gates_table(breakdown, rows):
    others = any(row["other"] or row["inner"] for row in rows)
    lines = []
    for row in rows:
        line = [f"``{row['gate']}``", "new" if row["new"] else "1.2", row["root"], f"{row['flops']:,}",
                f"{row['pins']}"]
        if others:
            line.append(f"{row['other'] + row['inner']}")
        line += [f"{100 * row['share']:.1f}", breakdown.mw(row["power"]), breakdown.mw(row["buffers"]),
                 breakdown.mw(row["registers"])]
        lines.append(line)
    header = ["Clock gate", "Since", "Clock", "Flops", "Memory clock pins"] + \
        (["Other loads"] if others else []) + ["Open, %", "Gate power", "Buffers below", "Registers behind"]
    return breakdown.table(header, lines)


def register_file_table(breakdown, record, level, pin_rows):
    lines = []
    for name in REGISTER_FILES:
        for pin in REGISTER_FILE_PINS:
            if (name, pin) not in pin_rows:
                fail(f"{level.top} of {level.folder} has no register file clock pin {name} {pin}")
            row = pin_rows[(name, pin)]
            clock, before = record.pins[(name, pin)]
            if clock != row["root"]:
                fail(f"{name} {pin} is on {clock} in release 1.2 but on {row['root']} in {level.run}")
            gate = level.ends[(name, pin)][1]
            after = 1e3 * row["clock_w"]
            lines.append([f"``{name}``", pin, row["root"], f"{before:.3f}", f"{after:.3f}",
                          change(before, after, 3), f"``{gate}``" if gate else "none",
                          f"{100 * open_share(level, gate):.1f}" if gate else ""])
    header = ["Instance", "Pin", "Clock", "Pin power, 1.2", "Pin power, 1.3", "Change", "Gate, 1.3", "Open, %"]
    return breakdown.table(header, lines)


def main():
    parser = argparse.ArgumentParser(description="Print the tables that compare release 1.3's power with 1.2's")
    parser.add_argument("--way", required=True, help="release 1.3's sign-off run folder of emt_way")
    parser.add_argument("--slice", required=True, help="release 1.3's sign-off run folder of emt_slice")
    parser.add_argument("--way-run", required=True, help="the name of the emt_way run, for the headers")
    parser.add_argument("--slice-run", required=True, help="the name of the emt_slice run, for the headers")
    parser.add_argument("--record", default=RECORD, help="release 1.2's power record")
    parser.add_argument("--way-netlist", default=NETLISTS["way"], help="release 1.3's final netlist of emt_way")
    parser.add_argument("--slice-netlist", default=NETLISTS["slice"],
                        help="release 1.3's final netlist of emt_slice")
    options = parser.parse_args()

    # Check every input before the slow reads
    for key in TOPS:
        check_folder(getattr(options, key))
        if not os.path.isfile(getattr(options, f"{key}_netlist")):
            fail(f"{getattr(options, f'{key}_netlist')} is missing")
    breakdown = load_breakdown()
    record = Record(options.record)
    runs = {"way": options.way_run, "slice": options.slice_run}
    levels = {}
    for key in TOPS:
        levels[key] = read_level(breakdown, key, getattr(options, key), runs[key],
                                 getattr(options, f"{key}_netlist"))

    # Decide whether the top's figures count the partitions
    contained = partitions_case(breakdown, levels["way"], levels["slice"])
    levels["way"].way_w = 0.0
    levels["slice"].way_w = levels["way"].figures["power_mw"] * 1e-3 if contained else 0.0
    top, way = levels["slice"].figures, levels["way"].figures
    if record.figures["slice"]["macro_power_mw"] < COPIES * record.figures["way"]["power_mw"]:
        fail(f"{options.record}: release 1.2's top macro power is below {COPIES} x its partition's power")
    if contained:
        own = top["power_mw"] - COPIES * way["power_mw"]
        case = (f"NOTE {runs['slice']} counts the {COPIES} partitions in its macro power "
                f"({top['macro_power_mw']:.2f} mW holds {COPIES} x {way['power_mw']:.2f} mW of {runs['way']}), "
                f"as release 1.2 did: its total is {top['power_mw']:.2f} mW and the top's own power "
                f"{own:.2f} mW.")
    else:
        case = (f"NOTE {runs['slice']} does not count the partitions: its macro power of "
                f"{top['macro_power_mw']:.2f} mW is only the top's own memories, so its total of "
                f"{top['power_mw']:.2f} mW is the top's own power and does not compare with release 1.2's "
                f"{record.figures['slice']['power_mw']:.2f} mW, which holds {COPIES} x "
                f"{record.figures['way']['power_mw']:.2f} mW.")
    progress(case[5:])

    # Work out the memory clock pins' power as the breakdown does
    pin_power = {}
    pin_rows = {}
    for key, level in levels.items():
        try:
            memories = breakdown.memory_rows(level)
        except KeyError as error:
            fail(f"{level.folder}: no activity or clock pin for {error} of a memory")
        for row in memories:
            pin_power[(row["name"], row["pin"])] = row["clock_w"]
            if key == "slice":
                pin_rows[(row["name"], row["pin"])] = row

    # Print the tables
    progress("printing the tables")
    print("TABLE totals")
    print(totals_table(breakdown, record, levels, runs, contained))
    print(case)
    print()
    for key, level in levels.items():
        print(f"TABLE groups of {TOPS[key]}")
        print(groups_table(breakdown, record, level, key, contained))
    for key, level in levels.items():
        rows = gate_rows(breakdown, level, key, pin_power)
        new = sum(1 for row in rows if row["new"])
        before = record.groups[key].get("clock gates (ICG)", (0, None))[0]
        progress(f"{TOPS[key]}: {len(rows)} clock gates, {new} of them new in 1.3 and {len(rows) - new} "
                 f"with release 1.2's names, against {before} gates in release 1.2")
        print(f"TABLE clock gates of {TOPS[key]}")
        print(gates_table(breakdown, rows))
    print("TABLE register file clock pins")
    print(register_file_table(breakdown, record, levels["slice"], pin_rows))


if __name__ == "__main__":
    main()
