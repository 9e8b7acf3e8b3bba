#!/usr/bin/env bash
# the add and drop report on bench output with a late output, a line it cannot
# read, and a missing run
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/add_drop/bad}
cases=tests/cases/add_drop
rm -rf "$WORK"
mkdir -p "$WORK"

# good RTL runs to start from
if ! WORK=$WORK VIEWS=rtl scripts/add_drop.sh >"$WORK/good.log" 2>&1; then
    tail -n 5 "$WORK/good.log"
    echo "run_bad: FAIL the report does not pass on the good RTL runs"
    exit 1
fi
good=$WORK/rtl/single_carrier.log

status=0
expect() {
    local name=$1 reason=$2
    shift 2
    python3 scripts/add_drop_report.py "$@" >"$WORK/$name.report" 2>&1
    local exit_status=$?
    if ((exit_status != 1)); then
        echo "run_bad: FAIL the report exited with $exit_status on $name"
        status=1
    elif ! grep -q -- "$reason" "$WORK/$name.report"; then
        echo "run_bad: FAIL the report failed on $name for another reason: $(grep -m 1 'FAIL' "$WORK/$name.report")"
        status=1
    else
        echo "run_bad: $name rejected: $(grep -m 1 -- "$reason" "$WORK/$name.report" | sed 's/^ *//')"
    fi
}

sed -f "$cases/late_output.sed" "$good" >"$WORK/late_output.log"
sed -f "$cases/unparsed.sed" "$good" >"$WORK/unparsed.log"
cmp -s "$good" "$WORK/late_output.log" && { echo "run_bad: FAIL late_output.sed changed nothing"; exit 1; }
cmp -s "$good" "$WORK/unparsed.log" && { echo "run_bad: FAIL unparsed.sed changed nothing"; exit 1; }

expect late_output "came 29 clocks after its capture" "rtl=$WORK/late_output.log"
expect unparsed "unparsed line: record output 0 2003" "rtl=$WORK/unparsed.log"
expect missing "no such file" "rtl=$good" "netlist=$WORK/netlist/single_carrier.log"

((status == 0)) || exit 1
echo "run_bad: pass, the report failed on every bad input"
