#!/bin/bash
# Placed design checks
# Runs check_placed.tcl and fails also on any warning while the constraints
# are read, because a get_* command that matches nothing only warns.
set -o pipefail
report_dir=${REPORT_DIR:?}
mkdir -p "$report_dir"
log=$report_dir/check_placed.log
echo "check: placed design $PLACED_DEF"
${OPENROAD:-openroad} -no_init -no_splash -exit "$(dirname "$0")/check_placed.tcl" >"$log" 2>&1
status=$?
grep -E "^(check|pass|FAIL|placed checks)" "$log"
warnings=$(sed -n '/^check: reading/,/^check: constraints read/p' "$log" | grep -c "WARNING")
if [ "$warnings" -gt 0 ]; then
    echo "FAIL sdc: $warnings warnings while reading the constraints"
    sed -n '/^check: reading/,/^check: constraints read/p' "$log" | grep "WARNING" | head -10
    exit 1
fi
echo "pass sdc: every constraint matches an object"
exit $status
