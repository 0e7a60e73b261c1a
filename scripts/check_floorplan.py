#!/usr/bin/env python3
# Way partition floorplan check

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
CHAINS = 4
CHAIN_SPREAD = 0.10
PIN_REACH = 0.55
CLOCK_REACH_UM = 5.0


def read_lef_masters(lef_files):
    masters = {}
    sites = {}
    name = None
    site = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, sites


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        component = {"master": match.group(2), "place": None, "orient": None, "halo": None}
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place:
            component["place"] = (int(place.group(2)), int(place.group(3)))
            component["orient"] = place.group(4)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        design["components"][match.group(1)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        pin = {"use": "SIGNAL", "layer": None, "place": None}
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if use:
            pin["use"] = use.group(1)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if layer:
            pin["layer"] = layer.group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            pin["place"] = (int(place.group(1)), int(place.group(2)))
        design["pins"][match.group(1)] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][match.group(1)] = terminals
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"check {name}: {'ok' if ok else 'FAILED'} ({detail})", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK" or not component["place"]:
            continue
        width, height = (round(value * design["units"]) for value in master["size"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(check, design, masters, sites):
    units = design["units"]
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row_area += count_x * count_y * sites[site][0] * sites[site][1]
    cell_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if not master or master["class"] == "BLOCK":
            continue
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_area += master["size"][0] * master["size"][1]
    if row_area == 0:
        check.report("utilization", False, "the layout has no rows")
        return
    utilization = 100.0 * cell_area / row_area
    ok = abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE
    check.report("utilization", ok,
                 f"{utilization:.1f}% of {row_area:.0f} um2 of rows, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")


def check_macros(check, design, masters, sites):
    boxes = macro_boxes(design, masters)
    if not boxes:
        check.report("macros", False, "no macro is placed")
        return
    wrong = [f"{name} {design['components'][name]['orient']}" for name in boxes
             if design["components"][name]["orient"] not in ORIENTATIONS]
    check.report("macro orientation", not wrong,
                 "R0 and MY only" if not wrong else "rotated: " + ", ".join(wrong))

    names = sorted(boxes)
    clashes = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    check.report("macro overlap", not clashes, f"{len(names)} macros" if not clashes else "; ".join(clashes))

    die = design["die"]
    outside = [name for name, box in boxes.items()
               if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
    check.report("macros inside die", not outside, "all inside" if not outside else ", ".join(outside))

    missing = [name for name in names if not design["components"][name]["halo"]
               or min(design["components"][name]["halo"]) <= 0]
    check.report("macro halos", not missing, "every macro has a halo" if not missing else "no halo: " + ", ".join(missing))

    # Rows and cells must stay out of each halo
    intruders = []
    for name in names:
        halo = design["components"][name]["halo"] or (0, 0, 0, 0)
        box = boxes[name]
        keepout = (box[0] - halo[0] + 1, box[1] - halo[1] + 1, box[2] + halo[2] - 1, box[3] + halo[3] - 1)
        for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
            width, height = (round(value * design["units"]) for value in sites[site])
            row = (x, y, x + count_x * width, y + count_y * height)
            if overlap(row, keepout):
                intruders.append(f"row at y {y / design['units']:.2f} under {name}")
                break
    check.report("macro keep-outs", not intruders, "no row in a halo" if not intruders else "; ".join(intruders[:4]))


def check_pins(check, design):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    units = design["units"]
    wrong_side = []
    too_far = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["place"]:
            continue
        x, y = pin["place"]
        on_left = x <= die[0] + units
        on_bottom = y <= die[1] + units
        if not (on_left or on_bottom):
            wrong_side.append(name)
        elif (on_left and y - die[1] > PIN_REACH * height) or (on_bottom and x - die[0] > PIN_REACH * width):
            too_far.append(name)
    unplaced = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND") and not pin["place"]]
    check.report("pin sides", not wrong_side and not unplaced,
                 "bottom and left edges only" if not wrong_side and not unplaced
                 else "elsewhere: " + ", ".join((wrong_side + unplaced)[:6]))
    check.report("pin corner", not too_far,
                 f"within {PIN_REACH:.0%} of an edge from the corner" if not too_far else "too far: " + ", ".join(too_far[:6]))
    clock = design["pins"].get("core_clk")
    if clock and clock["place"]:
        distance = (clock["place"][0] - die[0] + clock["place"][1] - die[1]) / units
        check.report("clock pin", distance <= CLOCK_REACH_UM, f"{distance:.2f} um from the corner")
    else:
        check.report("clock pin", False, "core_clk is not placed")


def check_layers(check, design, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in LAYERS and high in LAYERS and LAYERS.index(low) <= LAYERS.index(high)
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    stray = sorted(layer for layer in pin_layers if layer not in LAYERS)
    check.report("routing layers", ok and not stray,
                 f"{low or 'unset'} to {high or 'unset'}, pins on {', '.join(sorted(pin_layers)) or 'none'}")


def trace_chains(check, design, masters):
    pin_net = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net
    port_net = {pin: net for (owner, pin), net in pin_net.items() if owner == "PIN"}

    def master_of(instance):
        return design["components"].get(instance, {}).get("master", "")

    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    lengths = []
    stitched = set()
    for chain in range(CHAINS):
        start = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        count = 0
        net = start
        reached = False
        visited = set()
        while net and net not in visited:
            visited.add(net)
            if ("PIN", end) in design["nets"][net]:
                reached = True
                break

            # Look through buffers and inverters for the next scan input
            frontier = [net]
            seen = set(frontier)
            following = None
            while frontier and following is None:
                nets = frontier
                frontier = []
                for current in nets:
                    for owner, pin in design["nets"][current]:
                        if owner == "PIN" and pin == end:
                            following = ("end", current)
                            break
                        if pin == "SI" and owner in flops:
                            following = ("flop", owner)
                            break
                        if pin == "A" and master_of(owner).startswith(("BUF", "INV", "HB")):
                            output = pin_net.get((owner, "Y"))
                            if output and output not in seen:
                                seen.add(output)
                                frontier.append(output)
                    if following:
                        break
            if following is None:
                break
            if following[0] == "end":
                reached = True
                break
            count += 1
            stitched.add(following[1])
            net = pin_net.get((following[1], "QN"))
        lengths.append(count)
        check.report(f"scan chain {chain}", reached and count > 0,
                     f"{count} flops from scan_in[{chain}] to {end}" if reached else f"broken after {count} flops")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check.report("scan balance", spread <= CHAIN_SPREAD and len(stitched) == len(flops),
                     f"{min(lengths)} to {max(lengths)} flops, {len(stitched)} of {len(flops)} scan flops stitched")


def main():
    parser = argparse.ArgumentParser(description="Check a placed way partition against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout, DEF")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    args = parser.parse_args()

    print(f"check: reading {args.def_file}", flush=True)
    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    masters, sites = read_lef_masters(lef_files)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    check = Check()

    if not design["die"]:
        check.report("outline", False, "the DEF has no die area")
    else:
        die = design["die"]
        check.report("outline", True, f"{(die[2] - die[0]) / design['units']:.2f} x {(die[3] - die[1]) / design['units']:.2f} um")
        check_utilization(check, design, masters, sites)
        check_macros(check, design, masters, sites)
        check_pins(check, design)
    check_layers(check, design, settings)
    trace_chains(check, design, masters)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
