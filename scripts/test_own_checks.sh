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
# Clock layers of routed levels
# ----------------------------------------------------------------------------

routed() {
    for stage in 6_final 5_route; do
        path=build/flow/$1/results/asap7/$1/base/$stage.odb
        if [ -r "$path" ]; then
            echo "$path"
            return
        fi
    done
}

for level in $levels; do
    log=$work/good_clock_$level.log
    if [ -z "$(routed $level)" ]; then
        miss "good clock layers $level: no routed database"
    elif ROUTED_DATABASE=$(routed $level) openroad -no_init -exit scripts/check_clock_layers.tcl > "$log" 2>&1; then
        echo "OK    good clock layers $level: $(grep -E '^PASS +clock-layers ' "$log")"
    else
        miss "good clock layers $level: check fails ($log)"
    fi
done

# Each case writes a database from the routed one and names the level and
# the verdict in its '# clock-layers:' line. A case that moves a wire names
# its net and the layer it went to, and the net must then be among the
# violations with wire on that layer, so that a level that fails on its own
# does not count as caught.
for case_file in "$cases"/*.tcl; do
    name=$(basename "$case_file" .tcl)
    read -r level verdict < <(sed -n 's/^# clock-layers: *//p' "$case_file")
    [ -n "${level:-}" ] || continue
    database=$work/$name.odb

    if [[ " $levels " != *" $level "* ]]; then
        echo "----  $name: not run, $level is not in LEVELS"
        continue
    fi
    if [ -z "$(routed $level)" ]; then
        miss "$name: no routed $level database"
        continue
    fi
    if ! IN=$(routed $level) OUT=$database openroad -no_init -exit "$case_file" > "$work/$name.build.log" 2>&1 ||
       [ ! -r "$database" ]; then
        miss "$name: case not built ($work/$name.build.log)"
        continue
    fi

    ROUTED_DATABASE=$database openroad -no_init -exit scripts/check_clock_layers.tcl > "$work/$name.log" 2>&1
    status=$?
    line=$(grep -E "^(PASS|FAIL) +clock-layers " "$work/$name.log")
    moved=$(sed -n 's/: [0-9.]* um moved from .*//p' "$work/$name.build.log")
    lower=$(sed -n 's/.* um moved from M[0-9] to \(M[0-9]\)$/\1/p' "$work/$name.build.log")
    listed=$(MOVED=$moved LOWER=$lower awk '$1 == ENVIRON["MOVED"] && $2 ~ /^[0-9]+\.[0-9]+$/ && $3 ~ /^M[0-9]$/ &&
                                            index($0, ENVIRON["LOWER"] " ") { print $1, $2, "um" }' "$work/$name.log")
    if [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ $line == PASS* ]]; then
        echo "OK    $name: $line"
    elif [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ $line =~ ^FAIL\ +clock-layers\ +[1-9][0-9]*\ of ]] &&
         { [ -z "$moved" ] || [ -n "$listed" ]; }; then
        echo "OK    $name: $line${listed:+, $listed}"
    else
        miss "$name: expected clock-layers $verdict${moved:+ with $moved listed}, got '${line:-no line}', status $status"
    fi
done

# ----------------------------------------------------------------------------
# Scan paths of routed levels
# ----------------------------------------------------------------------------

for level in $levels; do
    log=$work/good_scan_paths_$level.log
    if [ -z "$(routed $level)" ]; then
        miss "good scan paths $level: no routed database"
    elif ROUTED_DATABASE=$(routed $level) openroad -no_init -exit scripts/check_scan_paths.tcl > "$log" 2>&1; then
        echo "OK    good scan paths $level: $(grep -E '^PASS +scan-paths ' "$log")"
    else
        miss "good scan paths $level: check fails ($log)"
    fi
done

# Each case names the level and the verdict in its '# scan-paths:' line,
# and the flop that it changes must be among the listed pins
for case_file in "$cases"/*.tcl; do
    name=$(basename "$case_file" .tcl)
    read -r level verdict < <(sed -n 's/^# scan-paths: *//p' "$case_file")
    [ -n "${level:-}" ] || continue
    database=$work/$name.odb

    if [[ " $levels " != *" $level "* ]]; then
        echo "----  $name: not run, $level is not in LEVELS"
        continue
    fi
    if [ -z "$(routed $level)" ]; then
        miss "$name: no routed $level database"
        continue
    fi
    if ! IN=$(routed $level) OUT=$database openroad -no_init -exit "$case_file" > "$work/$name.build.log" 2>&1 ||
       [ ! -r "$database" ]; then
        miss "$name: case not built ($work/$name.build.log)"
        continue
    fi

    ROUTED_DATABASE=$database openroad -no_init -exit scripts/check_scan_paths.tcl > "$work/$name.log" 2>&1
    status=$?
    line=$(grep -E "^(PASS|FAIL) +scan-paths " "$work/$name.log")
    changed=$(sed -n 's/: SE moved to .*//p' "$work/$name.build.log")
    if [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ $line == FAIL* ]] &&
       { [ -z "$changed" ] || grep -qF "  $changed/SE from" "$work/$name.log"; }; then
        echo "OK    $name: $line"
    elif [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ $line == PASS* ]]; then
        echo "OK    $name: $line"
    else
        miss "$name: expected scan-paths $verdict${changed:+ naming $changed}, got '${line:-no line}', status $status"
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

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# A lane shifts in about a minute and the top in several, so the scan levels
# can be narrowed apart from the others, or left empty
scan_levels=${SCAN_LEVELS-$levels}

for level in $scan_levels; do
    log=$work/good_scan_$level.log
    if [ ! -r "$(placed $level)" ]; then
        miss "good $level: no placed database"
    elif LEVEL=$level SCAN_NETLIST=$(placed $level) SCAN_LANE_NETLIST=$(placed rfd_lane) SCAN_WORK=$work/good_scan_$level \
            scripts/check_scan_shift.sh > "$log" 2>&1; then
        echo "OK    good $level: $(tail -1 "$log" | sed 's/^PASS *//')"
    else
        miss "good $level: scan shift fails ($log)"
    fi
done

# Each case writes a database with one stitching fault and names the level
# and the chains that must fail in its '# shift:' line. Every other chain
# must pass, so that a case is not counted as caught by a fault of its own.
for case_file in "$cases"/scan_*.tcl; do
    name=$(basename "$case_file" .tcl)
    read -r level failing < <(sed -n 's/^# shift: *//p' "$case_file")
    [ -n "${level:-}" ] || continue
    database=$work/$name.odb

    if [[ " $scan_levels " != *" $level "* ]]; then
        echo "----  $name: not run, $level is not in SCAN_LEVELS"
        continue
    fi
    if [ ! -r "$(placed $level)" ]; then
        miss "$name: no placed $level database"
        continue
    fi
    if ! IN=$(placed $level) OUT=$database openroad -no_init -exit "$case_file" > "$work/$name.build.log" 2>&1 ||
       [ ! -r "$database" ]; then
        miss "$name: case not built ($work/$name.build.log)"
        continue
    fi

    LEVEL=$level SCAN_NETLIST=$database SCAN_LANE_NETLIST=$(placed rfd_lane) SCAN_WORK=$work/$name \
        scripts/check_scan_shift.sh > "$work/$name.log" 2>&1
    status=$?
    wrong=$(awk -v failing=" $failing " '
        /^(PASS|FAIL) +chain +[0-9]+:/ {
            chain = $3 + 0
            verdict = index(failing, " " chain " ") ? "FAIL" : "PASS"
            seen++
            if ($1 != verdict) printf "chain %d %s ", chain, $1
        }
        END { if (seen == 0) printf "no chain line" }' "$work/$name.log")
    if [ $status -ne 0 ] && [ -z "$wrong" ]; then
        grep -E '^FAIL +chain' "$work/$name.log" | sed "s/^FAIL */OK    $name: /"
    else
        miss "$name: expected chains $failing alone to fail, got '${wrong% }', status $status ($work/$name.log)"
    fi
done

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top with its lanes bound to their netlists, from each level's final
# netlist and parasitics. FLAT_MODES and FLAT_CORNERS narrow the good run.
if [[ " $levels " != *" rfd_top "* ]]; then
    echo "----  flat timing: not run, rfd_top is not in LEVELS"
else
    if FLAT_WORK=$work/good_flat sta -no_init -exit scripts/flat_timing.tcl > "$work/good_flat.log" 2>&1; then
        echo "OK    good flat: $(grep -E '^PASS +flat ' "$work/good_flat.log" | sed 's/^PASS *flat *//')"
    else
        miss "good flat: $(grep -E '^FAIL +flat ' "$work/good_flat.log" | sed 's/^FAIL *flat *//') ($work/good_flat.log)"
    fi

    # Each case names the mode and corner that must fail, and words of its
    # FAIL line, in its 'flat:' line, and its settings in 'env:', where CASE
    # stands for the case file
    for case_file in "$cases"/flat_*; do
        name=$(basename "$case_file")
        name=${name%.*}
        read -r mode corner expected < <(sed -n 's;^\(#\|//\) flat: *;;p' "$case_file")
        [ -n "${expected:-}" ] || continue
        settings=$(sed -n 's;^\(#\|//\) env: *;;p' "$case_file" | sed "s|CASE|$case_file|g")

        env $settings FLAT_MODES=$mode FLAT_CORNERS=$corner FLAT_WORK=$work/$name \
            sta -no_init -exit scripts/flat_timing.tcl > "$work/$name.log" 2>&1
        status=$?
        line=$(grep -m1 -E "^FAIL +flat/$mode/$corner " "$work/$name.log")
        if [ $status -ne 0 ] && [[ $line == *"$expected"* ]]; then
            echo "OK    $name: $(echo $line | sed 's/^FAIL *//')"
        else
            miss "$name: expected '$expected' in flat/$mode/$corner, got '${line:-no line}', status $status ($work/$name.log)"
        fi
    done
fi

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# The hand-off's timing views against flat timing of its netlists and
# parasitics. Each case writes a view of the same database with the hand-off's
# view writer, one setting changed by its 'env:' line, and names in its
# 'liberty:' line the corner that it is checked at and the kinds of arc that
# must then be beyond the tolerance. LIBERTY_CORNERS narrows the good runs.
handoff=${HANDOFF_DIR:-build/handoff}

if [[ " $levels " != *" rfd_top "* ]]; then
    echo "----  liberty views: not run, rfd_top is not in LEVELS"
elif [ ! -r "$handoff/sources.txt" ]; then
    miss "liberty views: no hand-off in $handoff (make handoff)"
else
    lane_results=$(awk '$1 == "lane" { print $2 }' "$handoff/sources.txt")

    for corner in ${LIBERTY_CORNERS-slow fast}; do
        log=$work/good_liberty_$corner.log
        if LIBERTY_CORNER=$corner LIBERTY_HANDOFF=$handoff LIBERTY_WORK=$work/liberty \
                sta -no_init -exit scripts/check_liberty.tcl > "$log" 2>&1; then
            echo "OK    good liberty $corner: $(grep -E '^PASS +liberty/' "$log" | sed 's/^PASS *//')"
        else
            miss "good liberty $corner: $(grep -E '^FAIL +liberty/' "$log" | sed 's/^FAIL *//') ($log)"
        fi
    done

    for case_file in "$cases"/liberty_*.env; do
        name=$(basename "$case_file" .env)
        read -r corner kinds < <(sed -n 's/^# liberty: *//p' "$case_file")
        settings=$(sed -n 's/^# env: *//p' "$case_file")
        suffix=$([ "$corner" = fast ] && echo ff || echo ss)
        view=$work/$name.lib

        rm -f "$view"
        if ! env HANDOFF_STEP=view HANDOFF_LEVEL=rfd_top HANDOFF_CORNER=$corner \
                HANDOFF_TOP_NETLIST=$handoff/rfd_top.v HANDOFF_LANE_NETLIST=$handoff/rfd_lane.v \
                HANDOFF_SPEF=$handoff/rfd_top_$suffix.spef HANDOFF_LANE_SPEF=$handoff/rfd_lane_$suffix.spef \
                HANDOFF_LANE_VIEWS=$lane_results HANDOFF_WORK=$work/$name HANDOFF_OUT=$view $settings \
                sta -no_init -exit flow/common/handoff_views.tcl > "$work/$name.build.log" 2>&1 ||
           [ ! -r "$view" ]; then
            miss "$name: view not written ($work/$name.build.log)"
            continue
        fi

        LIBERTY_CORNER=$corner LIBERTY_VIEW=$view LIBERTY_HANDOFF=$handoff LIBERTY_WORK=$work/liberty \
            sta -no_init -exit scripts/check_liberty.tcl > "$work/$name.log" 2>&1
        status=$?
        line=$(grep -m1 -E "^FAIL +liberty/$corner " "$work/$name.log")
        within=""
        for kind in $kinds; do
            over=$(awk -v kind=$kind '$1 == kind && $2 ~ /^[0-9]+$/ { print $3 }' "$work/$name.log")
            [ "${over:-0}" -gt 0 ] || within="$within $kind"
        done
        if [ $status -ne 0 ] && [ -n "$line" ] && [ -z "$within" ]; then
            echo "OK    $name: $(echo $line | sed 's/^FAIL *//')"
        else
            miss "$name: expected $kinds beyond the tolerance at $corner, got '${line:-no line}'${within:+, within:$within}, status $status ($work/$name.log)"
        fi
    done
fi

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The levels as sign-off or the final stage left them, then one BUFx2 that
# clocks 48 flops, whose flop clock pins must be named over the limit at
# every corner
for level in $levels; do
    log=$work/good_clock_slew_$level.log
    if LEVEL=$level CLOCK_SLEW_WORK=$work/good_clock_slew_$level \
        sta -no_init -exit scripts/check_clock_slew.tcl > "$log" 2>&1; then
        echo "OK    good clock slew $level: $(grep -E '^PASS +clock-slew/[a-z_]+ ' "$log")"
    else
        miss "good clock slew $level: check fails ($log)"
    fi
done

log=$work/clock_slew_weak.log
LEVEL=rfd_lane CLOCK_SLEW_WORK=$work/clock_slew_weak CLOCK_SLEW_NETLIST=$cases/clock_slew_weak.v \
    CLOCK_SLEW_SPEF=none CLOCK_SLEW_SDC=$cases/clock_slew_weak.sdc CLOCK_SLEW_DESIGN=clock_slew_weak \
    sta -no_init -exit scripts/check_clock_slew.tcl > "$log" 2>&1
status=$?
caught=$(grep -cE '^FAIL +clock-slew/rfd_lane/[a-z]+/[a-z]+ +49 of 50 clock pins over [0-9.]+ ps, worst flop_[0-9]+/CLK' "$log")
if [ $status -ne 0 ] && [ "$caught" -eq 6 ]; then
    echo "OK    clock_slew_weak: $(grep -m1 -E '^FAIL +clock-slew/rfd_lane/func/slow ' "$log")"
else
    miss "clock_slew_weak: expected 6 runs with the flops over the limit, got $caught, status $status ($log)"
fi

echo "$misses misses"
[ $misses -eq 0 ]
