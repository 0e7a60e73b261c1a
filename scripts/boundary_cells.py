#!/usr/bin/env python3
"""Cells between the partition copies' pins and the top's registers."""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
STOP_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
SCAN_AND_CLOCK = {"CLK", "SI", "SE"}
REPEATERS = re.compile(r"^(BUF|INV|HB)")
THRESHOLDS = (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R"))


def fail(message):
    print(f"boundary cells: FAIL {message}")
    sys.exit(1)


def read_module(path):
    """Return the ports, instances and aliases of the first module in a netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"no module in {path}")
    ports = {}
    instances = {}
    aliases = []
    for statement in text[start:end].split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declaration:
            if declaration.group(1) != "wire":
                high, low = declaration.group(3), declaration.group(4)
                for name in declaration.group(5).split(","):
                    ports[name.strip()] = (declaration.group(1), int(high) if high else None, int(low) if low else None)
            continue
        if statement.startswith("assign "):
            left, right = statement[7:].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        master, name, body = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = expression.strip()
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances, aliases


def net_name(expression):
    return expression.strip().lstrip("\\").strip()


def split_bits(expression, width):
    """Return the nets of a connection, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [net_name(part) for part in re.split(r",\s*", expression[1:-1].strip())]
    if width and width > 1:
        name = net_name(expression)
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, partition_ports, partition_master):
        _, instances, aliases = read_module(path)
        self.masters = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        self.partition_master = partition_master
        for name, (master, pins) in instances.items():
            self.masters[name] = master
            for pin, expression in pins.items():
                if master == partition_master:
                    direction, high, low = partition_ports.get(pin, (None, None, None))
                    if direction is None:
                        fail(f"{name} has a pin {pin} that the partition does not declare")
                    width = high - low + 1 if high is not None else 1
                    nets = split_bits(expression, width)
                    if nets and len(nets) != width:
                        fail(f"{name}/{pin} connects {len(nets)} nets to {width} bits")
                    names = [pin] if high is None else [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
                    is_output = direction == "output"
                else:
                    nets = [net_name(expression)]
                    names = [pin]
                    is_output = pin in CELL_OUTPUTS or pin.endswith("_out")
                for bit_name, net in zip(names, nets):
                    if not net or re.match(r"^\d+'[bh]", net):
                        continue
                    self.pins[name][bit_name] = net
                    if is_output:
                        self.drivers[net] = (name, bit_name)
                    else:
                        self.loads[net].append((name, bit_name))
        for left, right in aliases:
            if right in self.drivers and left not in self.drivers:
                self.drivers[left] = self.drivers[right]
            self.loads[right].extend(self.loads.get(left, []))

    def is_output(self, name, pin):
        net = self.pins[name].get(pin)
        return net is not None and self.drivers.get(net) == (name, pin)

    def copies(self, pattern):
        return sorted(name for name, master in self.masters.items()
                      if master == self.partition_master and re.fullmatch(pattern, name))

    def backward(self, start_nets, through=None):
        """Cells in the fan-in of the nets, up to registers, clock gates and memories."""
        found = set()
        pending = list(start_nets)
        while pending:
            driver = self.drivers.get(pending.pop())
            if driver is None:
                continue
            name = driver[0]
            master = self.masters[name]
            if name in found or master == self.partition_master:
                continue
            if through and not through.match(master):
                continue
            found.add(name)
            if STOP_MASTERS.match(master):
                continue
            pending.extend(net for pin, net in self.pins[name].items() if not self.is_output(name, pin))
        return found

    def forward(self, start_nets, through=None):
        """Cells in the fan-out of the nets, up to registers, clock gates and memories."""
        found = set()
        pending = list(start_nets)
        while pending:
            for name, _ in self.loads.get(pending.pop(), []):
                master = self.masters[name]
                if name in found or master == self.partition_master:
                    continue
                if through and not through.match(master):
                    continue
                found.add(name)
                if STOP_MASTERS.match(master):
                    continue
                pending.extend(net for pin, net in self.pins[name].items() if self.is_output(name, pin))
        return found


def threshold(master):
    for label, suffix in THRESHOLDS:
        if master.endswith("_ASAP7_75t" + suffix):
            return label
    return "other"


def kept_nets(netlist, copy, patterns, direction):
    nets = []
    for pin, net in netlist.pins[copy].items():
        if netlist.is_output(copy, pin) != (direction == "output"):
            continue
        base = pin.split("[")[0]
        if any(fnmatch.fnmatch(base, pattern) for pattern in patterns):
            nets.append(net)
    return nets


def boundary(netlist, copies, inputs, outputs):
    by_copy = {}
    for copy in copies:
        fanin = netlist.backward(kept_nets(netlist, copy, inputs, "input"))
        fanout = netlist.forward(kept_nets(netlist, copy, outputs, "output"))
        for side, cells in (("inputs", fanin), ("outputs", fanout)):
            if not any(STOP_MASTERS.match(netlist.masters[name]) for name in cells):
                fail(f"{copy}'s kept {side} meet no top register")
        by_copy[copy] = fanin | fanout
    return by_copy


def hold_cells_at_pins(netlist, copy, pattern):
    """Hold cells that reach an input of the copy past buffers and inverters, by pin."""
    found = {}
    for pin, net in sorted(netlist.pins[copy].items()):
        if netlist.is_output(copy, pin):
            continue
        cells = [name for name in netlist.backward([net], REPEATERS) if re.match(pattern, name)]
        if cells:
            found[pin] = sorted(cells)
    return found


def hold_cells_behind_outputs(netlist, copy, pattern):
    nets = [net for pin, net in netlist.pins[copy].items() if netlist.is_output(copy, pin)]
    return sorted(name for name in netlist.forward(nets, REPEATERS) if re.match(pattern, name))


def path_between(netlist, start, net):
    """Cells on every path from the register start back from net, the register included."""
    cells = set()
    memo = {}

    def reaches(name):
        if name in memo:
            return memo[name]
        memo[name] = False
        if name == start:
            memo[name] = True
            return True
        if STOP_MASTERS.match(netlist.masters[name]):
            return False
        hit = False
        for pin, input_net in netlist.pins[name].items():
            if netlist.is_output(name, pin):
                continue
            driver = netlist.drivers.get(input_net)
            if driver and netlist.masters[driver[0]] != netlist.partition_master and reaches(driver[0]):
                hit = True
        memo[name] = hit
        if hit:
            cells.add(name)
        return hit

    driver = netlist.drivers.get(net)
    if driver:
        reaches(driver[0])
    if start in memo and memo[start]:
        cells.add(start)
    return cells


def thresholds_line(netlist, cells):
    counts = defaultdict(int)
    for name in cells:
        counts[threshold(netlist.masters[name])] += 1
    return ", ".join(f"{label} {counts[label]}" for label in ("RVT", "LVT", "SLVT", "other") if counts[label])


def compare(this, other, this_cells, other_cells):
    same = sum(1 for name in this_cells & other_cells if this.masters[name] == other.masters[name])
    changed = sorted(name for name in this_cells & other_cells if this.masters[name] != other.masters[name])
    removed = sorted(other_cells - this_cells)
    added = sorted(this_cells - other_cells)
    return same, changed, removed, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--way-netlist", required=True, help="the partition's netlist, for its port directions")
    parser.add_argument("--partition", default="emt_way")
    parser.add_argument("--copies", default=r"u_way\d+", help="instance names of the copies")
    parser.add_argument("--inputs", default="lkp_*,upd_*,way_id*,scan_in*,core_rst_n",
                        help="the copies' kept inputs, traced back")
    parser.add_argument("--outputs", default="res_*,evt_*,scan_out*", help="the copies' kept outputs, traced on")
    parser.add_argument("--hold", default=r"^hold\d+$", help="names of hold repair cells")
    parser.add_argument("--reset-from", default="u_reg_port.u_core_reset_sync.stage2$_DFF_PN0_",
                        help="the register that drives the copies' core_rst_n")
    parser.add_argument("--fanin", default=r"^u_overflow_bank\.(data\[\d+\]|hit)\$",
                        help="registers whose fan-in is counted too")
    parser.add_argument("--compare", action="append", default=[], metavar="NETLIST",
                        help="another netlist of the top, compared by instance name")
    args = parser.parse_args()

    way_ports, _, _ = read_module(args.way_netlist)
    if not way_ports:
        fail(f"no ports in {args.way_netlist}")
    top = Netlist(args.netlist, way_ports, args.partition)
    copies = top.copies(args.copies)
    if not copies:
        fail(f"no instance of {args.partition} matches {args.copies}")
    print(f"boundary cells: {len(top.masters)} instances, copies {' '.join(copies)}")
    inputs = args.inputs.split(",")
    outputs = args.outputs.split(",")

    # Trace the boundary cells of each copy
    by_copy = boundary(top, copies, inputs, outputs)
    union = set().union(*by_copy.values())
    registers = [name for name in union if STOP_MASTERS.match(top.masters[name])]
    repeaters = [name for name in union if REPEATERS.match(top.masters[name])]
    print(f"boundary: {len(union)} cells, {len(registers)} registers, clock gates and memories, "
          f"{len(repeaters)} buffers and inverters, {sum(1 for n in union if top.masters[n].startswith('HB'))} HB cells")
    print("boundary by copy: " + ", ".join(f"{copy} {len(by_copy[copy])}" for copy in copies))
    print(f"boundary by threshold: {thresholds_line(top, union)}")

    # List the hold cells at the copies' pins
    total = 0
    for copy in copies:
        for pin, cells in hold_cells_at_pins(top, copy, args.hold).items():
            total += len(cells)
            print(f"hold at {copy}/{pin}: {' '.join(cells)}")
        behind = hold_cells_behind_outputs(top, copy, args.hold)
        if behind:
            print(f"hold behind {copy} outputs: {' '.join(behind)}")
    hold_all = sum(1 for name in top.masters if re.match(args.hold, name))
    print(f"hold cells at the copies' inputs: {total} of the top's {hold_all}")

    # Trace the core reset to each copy
    if args.reset_from not in top.masters:
        fail(f"no register {args.reset_from}")
    reset = set()
    for copy in copies:
        net = top.pins[copy].get("core_rst_n")
        cells = path_between(top, args.reset_from, net) if net else set()
        if args.reset_from not in cells:
            fail(f"{copy}/core_rst_n is not reached from {args.reset_from}")
        reset |= cells
        chain = sorted(cells - {args.reset_from})
        print(f"reset to {copy}: {len(cells)} cells: " + " ".join(f"{name}({top.masters[name]})" for name in chain))
    print(f"reset: {len(reset)} cells, {thresholds_line(top, reset)}")

    # Count the functional fan-in of the bank's result registers
    sinks = [name for name in top.masters if re.search(args.fanin, name) and STOP_MASTERS.match(top.masters[name])]
    if not sinks:
        fail(f"no register matches {args.fanin}")
    nets = [net for name in sinks for pin, net in top.pins[name].items()
            if pin not in SCAN_AND_CLOCK and not top.is_output(name, pin)]
    fanin = top.backward(nets)
    fanin_registers = sum(1 for name in fanin if STOP_MASTERS.match(top.masters[name]))
    print(f"fan-in of {len(sinks)} registers: {len(fanin)} cells, {fanin_registers} registers, "
          f"{sum(1 for name in fanin if re.match(args.hold, name))} hold cells")

    # Compare with other netlists by instance name
    for path in args.compare:
        other = Netlist(path, way_ports, args.partition)
        other_copies = other.copies(args.copies)
        if other_copies != copies:
            fail(f"{path} has the copies {' '.join(other_copies)}")
        other_union = set().union(*boundary(other, copies, inputs, outputs).values())
        same, changed, removed, added = compare(top, other, union, other_union)
        print(f"against {path}: boundary same master {same}, master changed {len(changed)}, "
              f"removed {len(removed)}, added {len(added)}")
        for label, names in (("changed", changed), ("removed", removed), ("added", added)):
            if names:
                print(f"  {label}: {' '.join(names[:40])}")
        other_sinks = [name for name in other.masters if re.search(args.fanin, name)]
        other_nets = [net for name in other_sinks for pin, net in other.pins[name].items()
                      if pin not in SCAN_AND_CLOCK and not other.is_output(name, pin)]
        same, changed, removed, added = compare(top, other, fanin, other.backward(other_nets))
        print(f"against {path}: bank fan-in same master {same}, master changed {len(changed)}, "
              f"removed {len(removed)}, added {len(added)}")
        other_registers = {name for name in other_union if STOP_MASTERS.match(other.masters[name])}
        same, changed, removed, added = compare(top, other, set(registers), other_registers)
        print(f"against {path}: boundary registers same master {same}, master changed {len(changed)}, "
              f"removed {len(removed)}, added {len(added)}")


if __name__ == "__main__":
    main()
