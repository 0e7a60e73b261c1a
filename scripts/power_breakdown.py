#!/usr/bin/env python3
# Power breakdown of the sign-off runs

import argparse
import json
import os
import re
import statistics
import sys
import tomllib
from collections import defaultdict

LEVELS = [
    ("way", "emt_way", "emt_way-signoff-4", "build/signoff-way",
     "build/emt_way/flow/results/asap7/emt_way/base/6_final.v"),
    ("slice", "emt_slice", "emt_slice-signoff-4", "build/signoff-slice",
     "build/emt_slice/results/asap7/emt_slice/base/6_final.v"),
    ("eco", "emt_slice-irq-drained", "emt_slice-irq-drained-2", "build/signoff-eco",
     "build/eco/irq-drained/emt_slice/results/asap7/emt_slice/irq-drained/6_final.v"),
]
COPIES = 4

# The specification's power of each memory, which the sign-off adds to its Liberty power
SPEC_MW = {"fakeram_256x128": 3.0, "fakeregfile_128x64": 1.0, "fakeregfile_64x64": 1.0}
OWNERS = {"u_park_queue": "park queue register files", "u_reg_port.u_cmd_fifo": "command FIFO register files"}
ENABLES = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
MEMORY = re.compile(r"^(fakeram|fakeregfile)")
MACRO = re.compile(r"^(fakeram|fakeregfile|emt_way$)")
UNUSED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|wire|hold|input|output|split)\d")

WAY_GROUPS = [
    ("hit map (u_hit_map)", r"^u_hit_map\."),
    ("fence map (u_fence_map)", r"^u_fence_map\."),
    ("key pipeline (key_q, key_at)", r"^key_(q|at)\["),
    ("read data registers (word_e3, data_e4, syndrome_e4, parity_e4)",
     r"^(word_e3|data_e4|syndrome_e4|parity_e4)\["),
    ("match registers (result_e5, match_e5, valid_e5 and flags)",
     r"^(result_e5|match_e5|valid_e5|corrected_e5|uncorrectable_e5)\W"),
    ("input, tag and output registers", r"^[a-z_0-9]+(\[\d+\])*\$_"),
]
SLICE_GROUPS = [
    ("key pipeline (u_key_stage)", r"^u_key_stage\."),
    ("overflow bank (u_overflow_bank)", r"^u_overflow_bank\."),
    ("sequencer (u_sequencer)", r"^u_sequencer\."),
    ("merge (u_merge)", r"^u_merge\."),
    ("park queue logic (u_park_queue)", r"^u_park_queue\."),
    ("register port logic (u_reg_port)", r"^u_reg_port\."),
    ("core registers (u_core_regs)", r"^u_core_regs\."),
    ("repair engine (u_repair)", r"^u_repair\."),
    ("sweeper and table init (u_sweeper, u_table_init)", r"^u_(sweeper|table_init)\."),
]
TREE_ROLES = [
    ("clock gates", lambda name, cell, gate: GATE.match(cell)),
    ("memory clock buffers", lambda name, cell, gate: name.startswith("memory_clock")),
    ("buffers hanging the clock gates", lambda name, cell, gate: name.startswith("clock_gate_")),
    ("trunk: root, branch, partition arms, delay line", lambda name, cell, gate: name.startswith("clock_")),
    ("tree buffers below a clock gate", lambda name, cell, gate: gate is not None),
    ("tree buffers, ungated", lambda name, cell, gate: True),
]


def fail(message):
    sys.exit(f"power breakdown: {message}")


def read_memory_figures(paths):
    # Take each memory's added power from the grade's locked limits
    figures = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path, "rb") as handle:
            try:
                limits = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"cannot read {path}: {error}")
        macros = limits.get("power", {}).get("macro_mw")
        if not isinstance(macros, dict) or not macros:
            fail(f"{path} has no power.macro_mw")
        for cell, value in macros.items():
            if not isinstance(value, (int, float)) or value < 0:
                fail(f"{path}: power.macro_mw of {cell} is not a figure")
            figures[cell] = float(value)
    return figures


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)["figures"]


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header")
        for line in handle:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")[:6]
            instances[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return instances


def read_activity(folder):
    # Each pin's transitions per second and share of time high
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    line_format = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = line_format.match(line.rstrip("\n"))
            if match:
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_clock_energy(folder):
    # Energy per clock edge of each memory clock pin, from the Liberty that the power step read
    energy = {}
    folder = os.path.join(folder, "power")
    for path in sorted(os.listdir(folder)):
        if not re.match(r"macro\d+\.lib$", path):
            continue
        text = open(os.path.join(folder, path)).read()
        library = re.search(r"library\s*\(\s*(\w+)\s*\)", text).group(1)
        for pin, body in re.findall(r"\n    pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
            if re.search(r"clock\s*:\s*true", body):
                values = [float(value) for value in re.findall(r'values\s*\(\s*"([\d.]+)', body)[:2]]
                energy[(library, pin)] = statistics.mean(values) * 1e-12
    return energy


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    ports = set()
    statement_format = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    pin_format = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            ports.update(name.strip(",") for name in statement.split()[1:] if not name.startswith("["))
            continue
        if keyword in ("wire", "assign"):
            continue
        match = statement_format.match(statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:60]}'")
        pins = {}
        for pin, nets in pin_format.findall(match.group(3)):
            nets = nets.strip()
            pins[pin] = [net.strip() for net in nets[1:-1].split(",")] if nets.startswith("{") else [nets]
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances, ports


def clock_tree(netlist, roots):
    # Walk forward from the clock ports through buffers, inverters and clock gates
    sinks = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin not in OUTPUTS or MACRO.match(cell):
                for net in nets:
                    sinks[net].append((name, pin))
    tree = {}
    ends = {}
    frontier = [(root, root, None) for root in roots]
    while frontier:
        net, root, gate = frontier.pop()
        for name, pin in sinks.get(net, []):
            cell, pins = netlist[name]
            if BUFFER.match(cell) and pin == "A":
                tree[name] = (root, gate, net)
                frontier.append((pins["Y"][0], root, gate))
            elif GATE.match(cell) and pin == "CLK":
                tree[name] = (root, gate, net)
                frontier.append((pins["GCLK"][0], root, name))
            elif not (GATE.match(cell) or BUFFER.match(cell)):
                ends[(name, pin)] = (root, gate, net)
    return tree, ends


def vcd_enables(path, netlist, memories):
    # Count the clock edges in the dump window at which each register file enable is high
    wanted = {}
    for name in memories:
        pins = netlist[name][1]
        for clock, enable in (("rclk", "ren_in"), ("wclk", "wen_in")):
            wanted[(name, clock)] = pins[enable][0]
    roots = {"core_clk", "reg_clk"}
    ids = {}
    depth = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 3 and words[4] in roots | set(wanted.values()):
                ids[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                break
        value = {net: "x" for net in ids.values()}
        settled = dict(value)
        edges = defaultdict(int)
        high = defaultdict(int)
        for line in handle:
            if line[0] == "#":
                settled = dict(value)
                continue
            if line.startswith("$dumpoff"):
                break
            code = line[1:].strip()
            if line[0] in "01xz" and code in ids:
                net = ids[code]
                if net in roots and line[0] == "1" and settled[net] == "0":
                    edges[net] += 1
                    for key, enable in wanted.items():
                        high[(key, net)] += settled[enable] == "1"
                value[net] = line[0]
    return edges, high


def mw(value):
    return f"{value * 1e3:.3f}"


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


class Level:
    def __init__(self, key, top, run, folder, netlist_path):
        self.key, self.top, self.run, self.folder = key, top, run, folder
        print(f"reading {run} from {folder}", file=sys.stderr)
        self.figures = read_report(folder)
        self.instances = read_instances(folder)
        self.activity = read_activity(folder)
        self.energy = read_clock_energy(folder)
        print(f"reading {netlist_path}", file=sys.stderr)
        self.netlist, self.ports = read_netlist(netlist_path)
        listed = {name for name, row in self.instances.items() if not UNUSED.match(row[0])}
        placed = {name for name, (cell, _) in self.netlist.items() if not UNUSED.match(cell)}
        if listed != placed:
            fail(f"{netlist_path} and {folder}/power/instances.tsv differ in {len(listed ^ placed)} instances")
        roots = [port for port in ("core_clk", "reg_clk") if port in self.ports]
        self.tree, self.ends = clock_tree(self.netlist, roots)
        self.edges = {root: self.activity[root][0] for root in roots}
        self.cycles = {root: self.figures["workload_ns"] * 1e-9 * edges / 2 for root, edges in self.edges.items()}
        self.share = self.driver_share()
        self.groups = self.classify()
        self.flops = [name for name, (cell, _) in self.netlist.items() if FLOP.match(cell)]
        self.idle_w = self.idle_flop_power()

    def rate(self, pin, root):
        # Changes of a pin per cycle of its clock
        return self.activity.get(pin, (0.0, 0.0))[0] / (self.edges[root] / 2)

    def output(self, name):
        pins = self.netlist[name][1]
        return next(f"{name}.{pin}" for pin in ("QN", "Q") if pin in pins)

    def clock_of(self, name):
        return self.ends.get((name, "CLK"))

    def driver_share(self):
        # Split each clock buffer's power evenly over the clock pins that it drives
        drivers = {}
        for name in self.tree:
            pins = self.netlist[name][1]
            drivers[pins["GCLK" if "GCLK" in pins else "Y"][0]] = name
        load = defaultdict(list)
        for end, (root, gate, net) in self.ends.items():
            load[net].append(end)
        share = {}
        for net, ends in load.items():
            power = self.instances[drivers[net]][4] if net in drivers else 0.0
            for end in ends:
                share[end] = power / len(ends)
        return share

    def classify(self):
        groups = defaultdict(list)
        patterns = WAY_GROUPS if self.key == "way" else SLICE_GROUPS
        for name, (cell, *_) in self.instances.items():
            if UNUSED.match(cell):
                continue
            if cell == "emt_way":
                groups["partitions ``u_way0`` to ``u_way3`` (emt_way)"].append(name)
            elif MACRO.match(cell):
                groups["macro " + name].append(name)
            elif name in self.tree:
                groups["clock gates (ICG)" if GATE.match(cell) else "clock tree buffers"].append(name)
            elif name.startswith("spare_"):
                groups["spare cells"].append(name)
            else:
                label = next((label for label, pattern in patterns
                              if re.search(pattern, name) and (FLOP.match(cell) or GATE.match(cell))), None)
                if label:
                    groups[label].append(name)
                elif FLOP.match(cell):
                    groups["other registers"].append(name)
                elif BUFFER.match(cell) and REPAIR.match(name):
                    groups["buffers of placement, timing and hold repair"].append(name)
                else:
                    groups["logic and tie cells (flat names, no module)"].append(name)
        return groups

    def idle_flop_power(self):
        # Internal power of an ungated flop whose D and Q never move, by master and clock
        samples = defaultdict(list)
        for name in self.flops:
            clock = self.clock_of(name)
            if not clock or clock[1]:
                continue
            root = clock[0]
            if self.rate(self.output(name), root) == 0 and self.rate(f"{name}.D", root) == 0:
                samples[(self.instances[name][0], root)].append(self.instances[name][1])
        return {key: (statistics.median(values), len(values)) for key, values in samples.items()}

    def idle_cost(self, name):
        root = self.clock_of(name)[0]
        key = (self.instances[name][0], root)
        if key in self.idle_w:
            power = self.idle_w[key][0]
        else:
            power = min(value for (cell, clock), (value, _) in self.idle_w.items() if clock == root)
        return power + self.share.get((name, "CLK"), 0.0)

    def added_w(self, name):
        cell = self.instances[name][0]
        if cell == "emt_way":
            return self.way_w
        return SPEC_MW.get(cell, 0.0) * 1e-3


def totals_table(levels):
    labels = [
        ("Total", "power_mw"), ("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
        ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw"),
        ("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"),
        ("Leakage", "leakage_power_mw"),
    ]
    rows = [[label] + [f"{level.figures[key]:.2f}" for level in levels] for label, key in labels]
    rows.append(["Added outside Liberty (macro figures)"] +
                [f"{1e3 * sum(level.added_w(name) for name in level.instances):.2f}" for level in levels])
    rows.append(["Workload, ns"] + [f"{level.figures['workload_ns']:,.2f}" for level in levels])
    rows.append(["Energy, nJ"] + [f"{level.figures['workload_energy_nj']:,.1f}" for level in levels])
    return table(["mW"] + [f"{level.top} ({level.run})" for level in levels], rows)


def group_power(level, names):
    internal = sum(level.instances[name][1] for name in names)
    switching = sum(level.instances[name][2] for name in names)
    leakage = sum(level.instances[name][3] for name in names)
    added = sum(level.added_w(name) for name in names)
    return internal, switching, leakage, added, internal + switching + leakage + added


def groups_table(level):
    rows = []
    total = level.figures["power_mw"] * 1e-3
    for label, names in level.groups.items():
        internal, switching, leakage, added, power = group_power(level, names)
        if label.startswith("macro "):
            label = f"``{names[0]}`` ({level.instances[names[0]][0]})"
        flops = sum(1 for name in names if FLOP.match(level.instances[name][0]))
        rows.append((power, [label, f"{len(names):,}", f"{flops:,}", mw(internal), mw(switching), mw(leakage),
                             mw(added), mw(power), f"{100 * power / total:.1f}"]))
    rows.sort(key=lambda row: -row[0])
    header = ["Group", "Cells", "Flops", "Internal", "Switching", "Leakage", "Added", "Total", "Share, %"]
    return table(header, [row for _, row in rows])


def tree_table(level):
    rows = defaultdict(lambda: [0, 0.0, 0.0, set()])
    for name, (root, gate, _) in level.tree.items():
        cell = level.instances[name][0]
        role = next(role for role, test in TREE_ROLES if test(name, cell, gate))
        row = rows[(root, role)]
        row[0] += 1
        row[1] += level.instances[name][1]
        row[2] += level.instances[name][2]
        row[3].add(re.sub(r"_ASAP7_75t_\w+", "", cell))
    lines = []
    for (root, role), (count, internal, switching, cells) in sorted(rows.items(),
                                                                   key=lambda item: -sum(item[1][1:3])):
        lines.append([root, role, count, ", ".join(sorted(cells)), mw(internal), mw(switching),
                      mw(internal + switching)])
    return table(["Clock", "Cells", "Count", "Masters", "Internal", "Switching", "Total"], lines)


def memory_rows(level, window=None):
    rows = []
    for name, (cell, *_) in sorted(level.instances.items()):
        if not MEMORY.match(cell):
            continue
        for (library, pin), energy in sorted(level.energy.items()):
            if library != cell:
                continue
            root = level.ends[(name, pin)][0]
            clock_w = energy * level.activity[f"{name}.{pin}"][0]
            enable = ENABLES[pin]
            access = level.activity[f"{name}.{enable}"][1]
            if pin == "clk":
                write = level.activity[f"{name}.we_in"][1]
                usage = f"{1e3 * (access - write):.1f} read, {1e3 * write:.1f} write"
            else:
                usage = f"{1e3 * access:.1f} {'read' if pin == 'rclk' else 'write'}"
                usage += f" ({round(access * level.cycles[root])} cycles)"
            sustained = ""
            if window and ((name, pin), root) in window[1]:
                sustained = f"{1e3 * window[1][((name, pin), root)] / window[0][root]:.1f}"
            tree_w = level.share.get((name, pin), 0.0)
            bound = (clock_w + tree_w) * (1.0 - access)
            rows.append(dict(name=name, cell=cell, pin=pin, root=root, clock_w=clock_w, tree_w=tree_w,
                             usage=usage, sustained=sustained, idle=1.0 - access, bound=bound))
    return rows


def memory_table(rows):
    window = any(row["sustained"] for row in rows)
    lines = []
    for row in rows:
        lines.append([f"``{row['name']}``", row["pin"], row["root"], mw(row["clock_w"]), mw(row["tree_w"]),
                      row["usage"]] + ([row["sustained"]] if window else []) +
                     [f"{100 * row['idle']:.1f}", mw(row["bound"])])
    header = ["Instance", "Pin", "Clock", "Pin power", "Buffer share", "Cycles in 1,000"] + \
        (["Sustained window, in 1,000"] if window else []) + ["Idle, %", "Bound"]
    return table(header, lines)


def flop_rows(level):
    rows = []
    for label, names in level.groups.items():
        flops = [name for name in names if FLOP.match(level.instances[name][0])]
        clocked = [name for name in flops if level.clock_of(name)]
        if not clocked:
            continue
        gated = [name for name in clocked if level.clock_of(name)[1]]
        free = [name for name in clocked if not level.clock_of(name)[1]]
        changes = {name: level.rate(level.output(name), level.clock_of(name)[0]) for name in clocked}
        busiest = max(changes[name] for name in free) if free else 0.0
        cost = sum(level.idle_cost(name) for name in free)
        gates = sorted({level.clock_of(name)[1] for name in gated})
        opens = [level.activity[f"{gate}.GCLK"][0] / level.edges[level.tree[gate][0]] for gate in gates]
        rows.append(dict(label=label, flops=len(clocked), gated=len(gated), free=len(free),
                         still=sum(1 for value in changes.values() if value == 0),
                         still_free=sum(1 for name in free if changes[name] == 0),
                         mean_free=statistics.mean(changes[name] for name in free) if free else 0.0,
                         busiest=busiest, gates=len(gates), opens=opens, cost=cost,
                         bound=cost * (1.0 - busiest)))
    rows.sort(key=lambda row: -row["bound"])
    return rows


def flop_table(rows):
    lines = []
    for row in rows:
        opens = "none"
        if row["gates"]:
            low, high = f"{100 * min(row['opens']):.1f}", f"{100 * max(row['opens']):.1f}"
            opens = f"{row['gates']}, open {low}%" if low == high else f"{row['gates']}, open {low} to {high}%"
        lines.append([row["label"], f"{row['flops']:,}", f"{row['gated']:,}", f"{row['free']:,}",
                      f"{row['still']:,}",
                      f"{100 * row['mean_free']:.1f}" if row["free"] else "none",
                      f"{100 * row['busiest']:.1f}" if row["free"] else "none", opens,
                      mw(row["cost"]), mw(row["bound"])])
    header = ["Group", "Flops", "Gated", "Ungated", "Never change", "Ungated mean change, %",
              "Busiest ungated, %", "Clock gates", "Idle cycle cost", "Bound"]
    return table(header, lines)


def flop_summary(level, rows):
    flops = sum(row["flops"] for row in rows)
    gated = sum(row["gated"] for row in rows)
    free = sum(row["free"] for row in rows)
    still_free = sum(row["still_free"] for row in rows)
    mean = sum(row["mean_free"] * row["free"] for row in rows) / free
    tied = sum(1 for name in level.flops if not level.clock_of(name))
    by_root = defaultdict(int)
    for name in level.flops:
        clock = level.clock_of(name)
        if clock and not clock[1]:
            by_root[clock[0]] += 1
    roots = ", ".join(f"{count:,} on {root}" for root, count in sorted(by_root.items()))
    idle = ", ".join(f"{value * 1e6:.3f} uW for {cell.replace('_ASAP7_75t', '')} on {root} "
                     f"({count} {'flop' if count == 1 else 'flops'})"
                     for (cell, root), (value, count) in sorted(level.idle_w.items()))
    return (f"``{level.top}`` has {flops:,} clocked flops ({tied} spare flops with tied clocks left out), "
            f"{gated:,} of them behind a clock gate ({100 * gated / flops:.1f}%) and {free:,} loading in every "
            f"cycle ({roots}). Of the latter, {still_free} never change on the workload and the rest change in "
            f"{100 * mean:.1f}% of their cycles on average. "
            f"The idle cycle cost of an ungated flop is {idle}.\n"), (flops, gated)


def compare_table(base, eco):
    rows = []
    for label in sorted(set(base.groups) | set(eco.groups)):
        before = group_power(base, base.groups.get(label, []))[4]
        after = group_power(eco, eco.groups.get(label, []))[4]
        if abs(after - before) >= 0.5e-6 or len(base.groups.get(label, [])) != len(eco.groups.get(label, [])):
            name = label[6:] if label.startswith("macro ") else label
            rows.append([name, len(base.groups.get(label, [])), len(eco.groups.get(label, [])),
                         mw(before), mw(after), f"{1e6 * (after - before):+.1f}"])
    return table(["Group", "Cells, base", "Cells, ECO", "Base", "ECO", "Change, uW"], rows)


def group_memories(rows):
    # Sum the bounds of like clock pins of like memories
    kinds = defaultdict(list)
    for row in rows:
        owner = row["name"].split(".u_ram")[0]
        owner = OWNERS.get(owner, owner) if not row["cell"].startswith("fakeram") else "table memories"
        kinds[(owner, row["pin"])].append(row)
    for (owner, pin), pin_rows in sorted(kinds.items()):
        yield pin_rows, f"{owner} ({len(pin_rows)}), {pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="the project's checkout")
    parser.add_argument("--skip", nargs="*", default=[], choices=["way", "slice", "eco"],
                        help="configurations left out")
    parser.add_argument("--vcd", help="the project's gate-level workload of the base top, for its window")
    args = parser.parse_args()

    levels = {}
    for key, top, run, folder, netlist in LEVELS:
        if key not in args.skip:
            levels[key] = Level(key, top, run, os.path.join(args.root, folder), os.path.join(args.root, netlist))
    for level in levels.values():
        level.way_w = levels["way"].figures["power_mw"] * 1e-3 if "way" in levels else 0.0

    print(heading("Totals at the typical corner"))
    print(totals_table(list(levels.values())))

    # Work out every section first, then print them in the record's order
    items = []
    sections = defaultdict(list)
    for key in ("way", "slice"):
        if key not in levels:
            continue
        level = levels[key]
        copies = COPIES if key == "way" else 1
        window = None
        if key == "slice" and args.vcd:
            print(f"reading {args.vcd}", file=sys.stderr)
            memories = [name for name, (cell, *_) in level.instances.items() if cell.startswith("fakeregfile")]
            window = vcd_enables(args.vcd, level.netlist, memories)
        rows = memory_rows(level, window)
        for pin_rows, label in group_memories(rows):
            items.append((label, level, copies, sum(row["bound"] for row in pin_rows)))
        sections["groups"] += [heading(f"Groups of {level.top}, {level.run}", "~"), groups_table(level),
                               memory_table(rows)]
        sections["tree"] += [heading(f"Clock tree of {level.top}, {level.run}", "~"), tree_table(level)]
        rows = flop_rows(level)
        text, level.flop_count = flop_summary(level, rows)
        sections["flops"] += [heading(f"Flops of {level.top}, {level.run}", "~"), flop_table(rows), text]
        items += [(row["label"], level, copies, row["bound"]) for row in rows if row["free"]]

    if "way" in levels and "slice" in levels:
        way, top = levels["way"].flop_count, levels["slice"].flop_count
        flops, gated = COPIES * way[0] + top[0], COPIES * way[1] + top[1]
        sections["flops"].append(f"The whole slice, {COPIES} partitions and the top, has {flops:,} clocked flops, "
                                 f"{gated:,} of them behind a clock gate ({100 * gated / flops:.1f}%).\n")

    titles = {"groups": "Largest consumers", "tree": "Clock trees", "flops": "Flops and clock gates"}
    for key, title in titles.items():
        if sections[key]:
            print(heading(title))
            print("\n".join(sections[key]))

    if "slice" in levels and "eco" in levels:
        print(heading("The ECO's top against the base"))
        print(compare_table(levels["slice"], levels["eco"]))
        text, _ = flop_summary(levels["eco"], flop_rows(levels["eco"]))
        print(text)

    print(heading("Largest recoverable items"))
    lines = []
    for label, level, copies, bound in sorted(items, key=lambda item: -item[2] * item[3]):
        if bound * copies >= 0.1e-3:
            lines.append([label, level.top, copies, mw(bound), mw(bound * copies), level.run])
    total = sum(bound * copies for _, _, copies, bound in items)
    lines.append(["All items, those under 0.1 mW included", "", "", "", mw(total), ""])
    print(table(["Item", "Level", "Copies", "Bound each, mW", "Bound in the slice, mW", "Run"], lines))


if __name__ == "__main__":
    main()
