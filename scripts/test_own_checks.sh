#!/bin/bash
# ============================================================================
# test_own_checks.sh
# Good and bad cases of the project's own checks
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/own_checks
work=$root/build/own_checks/cases
mkdir -p "$work"
cd "$root"
misses=0

# CI places only the lane, so it can leave the top out by LEVELS
levels=${LEVELS:-rfd_lane rfd_top}

miss() {
    echo "MISS  $*"
    misses=$((misses + 1))
}

placed() {
    echo "build/flow/$1/results/asap7/$1/base/3_place.odb"
}

# ----------------------------------------------------------------------------
# Placed levels as they are
# ----------------------------------------------------------------------------

for level in $levels; do
    log=$work/good_$level.log
    if [ ! -r "$(placed $level)" ]; then
        miss "good $level: no placed database"
    elif LEVEL=$level openroad -no_init -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
        echo "OK    good $level: floorplan check passes"
    else
        miss "good $level: floorplan check fails ($log)"
    fi
done

if RESET_WORK=$work/good_reset scripts/check_reset.sh > "$work/good_reset.log" 2>&1; then
    echo "OK    good reset: check passes"
else
    miss "good reset: check fails ($work/good_reset.log)"
fi

# ----------------------------------------------------------------------------
# Floorplan cases
# ----------------------------------------------------------------------------

# Each case writes a database from the placed one and names the level, the
# item and the verdict in its '# expect:' line, and any settings in '# env:'

for case_file in "$cases"/*.tcl; do
    name=$(basename "$case_file" .tcl)
    read -r level item verdict < <(sed -n 's/^# expect: *//p' "$case_file")
    [ -n "${level:-}" ] || continue
    settings=$(sed -n 's/^# env: *//p' "$case_file")
    database=$work/$name.odb

    if [[ " $levels " != *" $level "* ]]; then
        echo "----  $name: not run, $level is not in LEVELS"
        continue
    fi
    if [ ! -r "$(placed $level)" ]; then
        miss "$name: no placed $level database"
        continue
    fi
    if ! env $settings IN=$(placed $level) OUT=$database openroad -no_init -exit "$case_file" > "$work/$name.build.log" 2>&1 ||
       [ ! -r "$database" ]; then
        miss "$name: case not built ($work/$name.build.log)"
        continue
    fi

    env $settings LEVEL=$level DATABASE=$database \
        openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    status=$?
    line=$(grep -E "^(PASS|FAIL) +$item " "$work/$name.log")
    if [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ $line == PASS* ]]; then
        echo "OK    $name: $line"
    elif [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ $line == FAIL* ]]; then
        echo "OK    $name: $line"
    else
        miss "$name: expected $item $verdict, got '${line:-no line}', status $status"
    fi
done

# ----------------------------------------------------------------------------
# Reset cases
# ----------------------------------------------------------------------------

# The bench's own FAIL line is needed, so that a case is not counted as
# caught when the simulation did not even compile
for case_file in "$cases"/*.args; do
    name=$(basename "$case_file" .args)
    plusargs=$(grep -v '^#' "$case_file" | xargs)
    RESET_PLUSARGS=$plusargs RESET_WORK=$work/$name scripts/check_reset.sh > "$work/$name.log" 2>&1
    status=$?
    line=$(grep -m1 -E '^ +FAIL .* unknown in' "$work/$name.log")
    if [ $status -ne 0 ] && [ -n "$line" ]; then
        echo "OK    $name: $(echo $line)"
    else
        miss "$name: expected an unknown control output, got status $status ($work/$name.log)"
    fi
done

echo "$misses misses"
[ $misses -eq 0 ]
