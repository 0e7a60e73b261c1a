#!/usr/bin/env python3
# Scan flush through every chain

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys


def write_cell_models(cells, work):
    # Copy the kit's RVT models once for each threshold, since the kit ships
    # no others. Primitives stay in the RVT copy alone.
    models = []
    for path in sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_*.v"))):
        text = open(path).read()
        for suffix in ("R", "L", "SL"):
            copy = text if suffix == "R" else re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", copy)
            target = os.path.join(work, os.path.basename(path).replace("_RVT_", f"_{suffix}VT_"))
            with open(target, "w") as model:
                model.write(copy)
            models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--memory-model", required=True, action="append")
    parser.add_argument("--extra-netlist", action="append", default=[],
                        help="netlist of a hardened block that the top instantiates")
    parser.add_argument("--bench", default="way_scan_tb", help="scan bench module, in scripts/BENCH.sv")
    parser.add_argument("--simulate", required=True, help="simulator command that takes a file list")
    parser.add_argument("--edit", help="sed script applied to a copy of the netlist first")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, "netlist.v")
    text = open(args.netlist).read()
    if args.edit:
        text = subprocess.run(["sed", "-f", args.edit], input=text, capture_output=True, text=True, check=True).stdout
        print(f"scan: netlist edited by {args.edit}", flush=True)
    with open(netlist, "w") as copy:
        copy.write(text)
    flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", text, re.M))
    print(f"scan: {flops} scan flops in {args.netlist}", flush=True)
    # Count the block's flops once for each instance in the top
    for block in args.extra_netlist:
        block_text = open(block).read()
        block_flops = len(re.findall(r"^\s*SDFH\w+\s+\S+\s*\(", block_text, re.M))
        block_name = re.search(r"^module\s+(\w+)", block_text, re.M).group(1)
        copies = len(re.findall(rf"^\s*{block_name}\s+\S+\s*\(", text, re.M))
        print(f"scan: {block_flops} scan flops in each of {copies} copies of {block_name}", flush=True)
        flops += copies * block_flops
    if flops == 0:
        print("scan: FAIL, the netlist has no scan flops")
        return 1

    files = write_cell_models(args.cells, args.work)
    files += [os.path.abspath(model) for model in args.memory_model]
    files += [os.path.abspath(block) for block in args.extra_netlist]
    files += [netlist, os.path.join(os.path.dirname(os.path.abspath(__file__)), f"{args.bench}.sv")]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as listing:
        listing.write("\n".join(files) + "\n")

    command = shlex.split(args.simulate) + [file_list, "--top", args.bench, f"+flops={flops}"]
    print("scan: " + " ".join(command), flush=True)
    log_path = os.path.join(args.work, "scan.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=args.work)
    lines = open(log_path).read().splitlines()
    for line in lines:
        if re.search(r"chain \d+:|SCAN PASS|[Ee]rror", line):
            print("scan: " + line.strip(), flush=True)
    passed = result.returncode == 0 and any("SCAN PASS" in line for line in lines)
    print(f"scan: {'PASS' if passed else 'FAIL'} ({log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
