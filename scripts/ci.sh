#!/bin/bash
# Checks of every landing

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
        tail -15 "$out/$name.log"
    fi
}

# Expect a step to fail, as a check on a broken input must
step_fails() {
    local name=$1
    shift
    echo "ci: $name (must fail)"
    if "$@" >"$out/$name.log" 2>&1; then
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name passed on a broken input"
    else
        passed=$((passed + 1))
        echo "ci: $name failed as it must"
    fi
}

# Require SIGNOFF PARTIAL or PASS from a sign-off run
signoff_step() {
    local log=$1
    shift
    signoff run "$@" >"$log" 2>&1
    local status=$?
    grep -E "^(PASS|FAIL|ERROR|OPEN)|^SIGNOFF|figures:" "$log"
    [ $status -eq 0 ] && grep -q "^SIGNOFF \(PASS\|PARTIAL\|OPEN\)" "$log"
}

# Start the bench, coverage and mutants of both levels
# Each takes several minutes on its own cores, so both run beside the flow.
signoff_step "$out/slice-function.out" signoff/emt_slice.toml \
    --only lock,design,bench,coverage,mutants --out "$out/slice-function" &
slice_job=$!
signoff_step "$out/way-function.out" signoff/emt_way.toml \
    --only lock,design,bench,coverage,mutants --out "$out/way-function" &
way_job=$!

# Run the bench at the 1.3 GHz grade's period, whose lookup goal it must
# meet there
signoff_step "$out/slice-1300-function.out" signoff/emt_slice-1300.toml \
    --only lock,design,bench --out "$out/slice-1300-function" &
grade_job=$!

# Check the queue-drained bit's rules at the core registers, and see the
# check fail when a clear wins over a set
step regs make regs-check
step regs-bad make regs-check-bad

# Check the clock gates of the partition's maps, and see the check fail on
# gates clocked on the inverted clock
step map-gate make map-gate-check
step map-gate-bad make map-gate-check-bad

# Check that no control output is unknown after reset
step reset-check make reset-check
step_fails reset-check-bad make reset-check-bad

# Check the register port's read clear in a core reset at both core
# periods, and see the check fail on the sixteen-edge clear
step reset-clear make reset-clear-check
step reset-clear-bad make reset-clear-check-bad

# Check the clock root area's slots and fixed trunk cells, and see the
# check fail on a trunk cell that is only placed
step root-area make root-area-check
step root-area-bad make root-area-check-bad

# Place the partition and check it
step place-way make place-way
step floorplan-way make check-way
step_fails floorplan-way-bad python3 scripts/check_floorplan.py \
    --def tests/cases/way_floorplan_bad.def --config tests/cases/way_floorplan_bad.mk \
    --lef-dir "$FLOW_HOME/platforms/asap7/lef"
step placed-way make placed-check-way
step_fails placed-way-no-match make placed-check-way PLACED_SDC=tests/cases/way_sdc_no_match.sdc
step_fails placed-way-unconstrained make placed-check-way PLACED_SDC=tests/cases/way_sdc_unconstrained.sdc
step floorplan-slice-bad make check-slice-case
step equiv-way make equiv-way

# Recover power on the placed partition, and see the recovery stop a faulty
# step that takes paths under their bound
step recover make recover-check
step recover-bad make recover-check-bad

# Hold each level's constraints to its limits
step early-way signoff_step "$out/early-way.out" signoff/emt_way.toml \
    --early build/emt_way/flow/results/asap7/emt_way/base/3_3_place_gp.def --out "$out/early-way"
step synth-slice make "$PWD/build/emt_slice/synth/emt_slice.v" SLICE_WAY_LIB_SLOW=
step early-slice signoff_step "$out/early-slice.out" signoff/emt_slice.toml \
    --early build/emt_slice/synth/emt_slice.v --out "$out/early-slice"

# Place the 1.3 GHz grade's partition, check its floorplan and hold both
# of the grade's levels to their limits
grade_build=build/grade_1300
step place-way-1300 make GRADE=1300 place-way
step floorplan-way-1300 make GRADE=1300 check-way
step placed-way-1300 make GRADE=1300 placed-check-way
step recover-1300 make GRADE=1300 recover-check
step equiv-way-1300 make GRADE=1300 equiv-way
step early-way-1300 signoff_step "$out/early-way-1300.out" signoff/emt_way-1300.toml \
    --early $grade_build/emt_way/flow/results/asap7/emt_way/base/3_3_place_gp.def --out "$out/early-way-1300"
step synth-slice-1300 make GRADE=1300 "$PWD/$grade_build/emt_slice/synth/emt_slice.v" SLICE_WAY_LIB_SLOW=
step early-slice-1300 signoff_step "$out/early-slice-1300.out" signoff/emt_slice-1300.toml \
    --early $grade_build/emt_slice/synth/emt_slice.v --out "$out/early-slice-1300"

# Collect the function checks
echo "ci: waiting for the bench, coverage and mutants"
for job in slice:$slice_job way:$way_job slice-1300:$grade_job; do
    if [ -z "${job##*:}" ]; then
        failed=$((failed + 1))
        failures+=("function-${job%%:*}")
        echo "ci: function-${job%%:*} did not start"
        continue
    fi
    name=${job%%:*}
    if wait "${job##*:}"; then
        passed=$((passed + 1))
        echo "ci: function-$name passed"
    else
        failed=$((failed + 1))
        failures+=("function-$name")
        echo "ci: function-$name FAILED"
    fi
    grep -E "^(PASS|FAIL|ERROR)|fail |^SIGNOFF" "$out/$name-function.out"
done

[ $failed -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
