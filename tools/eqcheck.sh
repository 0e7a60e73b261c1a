#!/usr/bin/env bash
# Netlist equivalence with the RTL
set -euo pipefail

top=$1
file_list=$2
netlist=$3
work=$4
stages=${5:-}
lib_dir=${ASAP7_LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
tools_dir=$(cd "$(dirname "$0")" && pwd)

# Work in the real folder, since the checker refuses linked paths
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "eqcheck: $netlist against the RTL of $top in $work"

# Collect the slow-corner libraries
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir"/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_${vt}_SS_nldm_2*.lib*)
done
libs+=("$lib_dir/fakeram_256x128.lib")
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: writing the reference"
mapfile -t sources < <(sed -e 's://.*$::' -e 's:#.*$::' -e '/^\s*$/d' "$file_list")
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}" \
    >"$work/ref.log" 2>&1

# Copy the netlist and turn its scan outputs into plain wires
echo "eqcheck: copying the netlist without scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:])
open(sys.argv[2], "w").write(header + body)
PYTHON

# Copy the synthesis stages as hints
hints=""
if [ -n "$stages" ] && [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    hints="'in/stages'"
fi

# Fill in the job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${lib_list%, }|" -e "s|@HINTS@|$hints|" \
    "$tools_dir/eqcheck.job" >"$work/job.yaml"

# Run the check; only exit 0 is a proof
echo "eqcheck: running"
cd "$work"
set +e
eqcheck --config job.yaml >run.log 2>&1
status=$?
set -e
tail -n 5 run.log
echo "eqcheck: exit $status"
exit $status
