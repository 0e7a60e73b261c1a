#!/bin/bash
# Four-state reset check
# Usage: reset_xcheck.sh WORK_DIR [PATCH]
# SIMULATE is the simulator command that takes a file list (see tools/).
set -e
work=$1
patch=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rm -rf "$work"
mkdir -p "$work"

# Copy the sources and apply a broken case if one is given
cp -r "$root/rtl" "$root/models" "$root/tests" "$root/design.json" "$work/"
if [ -n "$patch" ]; then
    echo "reset check: applying $patch"
    (cd "$work" && patch -s -p1 <"$root/$patch")
fi

# List the models, the RTL and the bench
cd "$work"
python3 - <<'PY'
import json
design = json.load(open("design.json"))
models = ["models/ICGx1_ASAP7_75t_R.v", "models/fakeram_256x128.v",
          "models/fakeregfile_128x64.v", "models/fakeregfile_64x64.v"]
with open("files.f", "w") as listing:
    listing.write("\n".join(models + design["files"] + ["tests/reset/emt_reset_xcheck_tb.sv"]) + "\n")
PY
echo "reset check: four-state simulation of emt_slice from unknown registers"
${SIMULATE:?} files.f --top emt_reset_xcheck_tb >run.log 2>&1 || true
grep "reset check" run.log
grep -q "^RESET CHECK PASS" run.log
