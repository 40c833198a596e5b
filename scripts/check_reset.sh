#!/bin/bash
# ============================================================================
# check_reset.sh
# Unknown control outputs after each reset, in Icarus
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_WORK:-$root/build/own_checks/reset}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"
cd "$root"

fail() {
    echo "FAIL  $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "compile: no $tool"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "compile: cannot read design.json"
includes=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["inc"]))')

# The clock gate's model is taken from the kit at run time. The kit file
# defines its latch primitive twice, so only the first copy is kept.
[ -r "$kit" ] || fail "compile: cannot read $kit"
{
    echo '`timescale 1ns/1ps'
    awk '/^primitive altos_latch /{keep=1} keep{print} keep && /^endprimitive/{exit}' "$kit"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$kit"
} > "$work/kit_cells.v"
grep -q '^module ICGx1_ASAP7_75t_R' "$work/kit_cells.v" || fail "compile: no ICGx1_ASAP7_75t_R in $kit"

# Every file gets the bench's time unit, so that the RTL's assertion
# messages give their time in picoseconds
echo '+timescale+1ns/1ps' > "$work/command_file"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -c "$work/command_file" $includes -s rfd_reset_x_tb -o "$work/reset_x.vvp" \
        $files rtl/sram/*.sv "$work/kit_cells.v" tb/rfd_reset_x_tb.sv > "$work/compile.log" 2>&1; then
    echo "FAIL  compile: Icarus cannot compile the RTL ($work/compile.log)"
    grep -E 'error|sorry' "$work/compile.log" | grep -v 'constant selects' | sort -u -t: -k1,1 -k2,2n |
    while IFS= read -r line; do
        file=${line%%:*}
        rest=${line#*:}
        number=${rest%%:*}
        echo "      $line"
        if [ -r "$file" ] && [[ $number =~ ^[0-9]+$ ]]; then
            echo "          $(sed -n "${number}p" "$file" | sed 's/^ *//')"
        fi
    done
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# All three resets released together, then in each of the six orders.
# RESET_PLUSARGS reaches every run, so that a case can shorten the reset.
failures=0
for order in all cfr crf fcr frc rcf rfc; do
    log=$work/run_$order.log
    timeout 600 vvp -n "$work/reset_x.vvp" +order=$order ${RESET_PLUSARGS:-} > "$log" 2>&1
    status=$?

    # RTL assertions that fire once every output must be known
    late=$(awk '/^CHECKING from/ {from = $3}
                /^ERROR:/        {message = $0}
                /^ *Time:/       {if (from != "" && $2 + 0 >= from + 0) print message}' "$log" | sort | uniq -c)

    verdict=$(grep '^RESULT' "$log")
    if [ $status -ne 0 ] || [ -z "$verdict" ]; then
        echo "FAIL  order=$order: the run did not finish (status $status, $log)"
        failures=$((failures + 1))
    elif [[ $verdict != "RESULT PASS"* ]] || [ -n "$late" ]; then
        echo "FAIL  order=$order"
        grep '^FAIL' "$log" | sed 's/^/      /'
        [ -n "$late" ] && echo "$late" | sed 's/^ */      assertion after reset: /'
        failures=$((failures + 1))
    else
        echo "PASS  order=$order: $(grep -c '^PASS' "$log") control outputs known after reset"
    fi
done

# Data outputs need not be known, so they are only reported
grep '^DATA' "$work/run_all.log" | sed 's/^DATA /DATA  /'

[ $failures -eq 0 ]
