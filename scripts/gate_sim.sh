#!/bin/bash
# Gate-level bench runs of the top
# Usage: gate_sim.sh WORK_DIR TOP_NETLIST [PARTITION_NETLIST]
# EDIT, if set, is a sed script applied to a copy of the top's netlist.
# ACTIVITY, if set, is a VCD file to write: the workload run alone then runs,
# under a bench that dumps a steady window of it. ACTIVITY_ARGS, if set,
# passes more plusargs to that bench.
# Runs every bench run of design.json on the top's netlist, with the kit's
# cell models and the partitions as RTL (or as their netlist when given),
# from unknown registers in the four-state simulator. SIMULATE is the
# simulator command that takes a file list (see tools/). BENCH_PERIOD_NS is
# the core period of the grade's bench runs (ns).
set -u
work=$(realpath -m "$1")
netlist=$(realpath "$2")
partition=${3:+$(realpath "$3")}
activity=${ACTIVITY:+$(realpath -m "$ACTIVITY")}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
cd "$root"

# Edit a copy of the netlist for a broken case
if [ -n "${EDIT:-}" ]; then
    sed -f "$EDIT" "$netlist" >"$work/netlist.v"
    netlist=$work/netlist.v
    echo "gate sim: netlist edited by $EDIT"
fi

# List the cell models, memory models, netlists, RTL and bench
python3 - "$work" "$netlist" "$partition" "$activity" <<'PY'
import json, os, sys
sys.path.insert(0, "scripts")
from scan_flush import write_cell_models
work, netlist, partition, activity = sys.argv[1:5]
files = write_cell_models(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell"), work)
files += [os.path.abspath(m) for m in ("models/fakeram_256x128.v", "models/fakeregfile_128x64.v", "models/fakeregfile_64x64.v")]
files.append(netlist)
design = json.load(open("design.json"))
if partition:
    files.append(partition)
else:
    files += [os.path.abspath(f) for f in design["files"]
              if f.startswith("rtl/way/") or f in ("rtl/common/emt_clock_gate.sv", "rtl/mem/emt_table_ram.sv")]
files += [os.path.abspath(f) for f in design["bench"]["files"]]
if activity:
    files.append(os.path.abspath("scripts/workload_activity_tb.sv"))
open(os.path.join(work, "files.f"), "w").write("\n".join(files) + "\n")
with open(os.path.join(work, "runs.txt"), "w") as runs:
    for plusargs in design["bench"]["plusargs"]:
        if not activity or plusargs == "+test=workload":
            runs.write(plusargs + "\n")
PY

# Run every bench run, four at a time
top=emt_tb
window=
if [ -n "$activity" ]; then
    top=workload_activity_tb
    window="+activity_vcd=$activity ${ACTIVITY_ARGS:-}"
    echo "gate sim: dumping workload activity to $activity"
fi
echo "gate sim: $(wc -l <"$work/runs.txt") runs on $netlist"
index=0
while read -r plusargs; do
    index=$((index + 1))
    (
        log="$work/run$index.log"
        ${SIMULATE:?} "$work/files.f" --top $top $plusargs $window +period_ns=${BENCH_PERIOD_NS:?} >"$log" 2>&1
        if tail -1 "$log" | grep -q "^BENCH PASS"; then
            echo "gate sim: pass $plusargs"
        else
            echo "gate sim: FAIL $plusargs ($log)"
        fi
    ) &
    if [ $((index % 4)) -eq 0 ]; then
        wait
    fi
done <"$work/runs.txt"
wait
grep -L "^BENCH PASS" "$work"/run*.log >"$work/failed.txt"
failed=$(wc -l <"$work/failed.txt")
echo "gate sim: $((index - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
