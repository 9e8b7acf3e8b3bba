#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

LEF=${LEF:-build/views/ddc_pool.lef}
WORK=${WORK:-build/views_test/abstract}
status=0

wrong() {
    echo "run_bad_abstract: $*"
    status=1
}

rm -rf "$WORK"
mkdir -p "$WORK"
python3 tests/cases/views/break_abstract.py "$LEF" "$WORK" || { echo "run_bad_abstract: FAIL cannot make the broken copies"; exit 1; }

# each copy with the line that the check must print
declare -A expected=(
    [moved_pin]='FAIL  port rx_i[0]: '
    [missing_pin]='FAIL  port cx_q[15] is missing'
    [top_metal2]='FAIL  obstruction on TopMetal2'
)
for fault in moved_pin missing_pin top_metal2; do
    log=$WORK/$fault.log
    LEF=$WORK/$fault.lef timeout 600 openroad -no_init -no_splash -threads 4 -exit scripts/check_abstract.tcl >"$log" 2>&1
    result=$?
    grep -E '^(FAIL|pass)' "$log"
    if ((result == 0)); then
        wrong "the check passed $fault.lef"
    elif ! grep -qF "${expected[$fault]}" "$log"; then
        wrong "the check failed $fault.lef for another reason (exit $result)"
    fi
done

if ((status != 0)); then
    echo "run_bad_abstract: FAIL"
    exit 1
fi
echo "run_bad_abstract: the check failed on the moved pin, the missing pin and the TopMetal2 obstruction"
