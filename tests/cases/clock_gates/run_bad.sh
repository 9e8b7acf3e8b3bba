#!/usr/bin/env bash
# the clock gate check on copies of the RTL with a gate held open, each of
# which it must reject for that gate alone
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/clock_gates_test}
cases=tests/cases/clock_gates
rm -rf "$WORK"
mkdir -p "$WORK"

# patch, then the windows that must come out wrong
faults=(
    "engine_active_stuck|engine 0 closed since reset, engine 0 closed after drain"
    "engine_scan_enable_inverted|engine 1 closed since reset, engine 1 closed after drain, engine 1 held open by scan_en"
    "pipeline_left_stuck|mac unit 0 closed after drain, mac unit 1 closed after drain, mac unit 2 closed after drain, mac unit 3 closed after drain"
    "product_valid_stuck|engine 1 closed since reset, engine 1 closed after drain"
)

status=0
for fault in "${faults[@]}"; do
    name=${fault%%|*}
    expected="check_clock_gates: FAIL wrong windows: ${fault#*|}"
    bad=$WORK/$name
    mkdir -p "$bad"
    cp -r rtl "$bad/rtl"

    # A patch that no longer applies exactly fails the test, so that a change
    # of the RTL cannot turn a fault into a copy of the good design.
    if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$bad" <"$cases/$name.patch" >"$bad/patch.log" 2>&1; then
        cat "$bad/patch.log"
        echo "run_bad: FAIL $name.patch does not apply"
        status=1
        continue
    fi
    if diff -rq rtl "$bad/rtl" >/dev/null; then
        echo "run_bad: FAIL $name.patch changed nothing"
        status=1
        continue
    fi

    WORK=$bad/work SOURCE=$bad scripts/check_clock_gates.sh >"$bad/check.log" 2>&1
    check_status=$?
    verdict=$(tail -n 1 "$bad/check.log")
    if ((check_status != 1)); then
        echo "run_bad: FAIL the check exited with $check_status on $name"
        status=1
    elif [[ $verdict != "$expected" ]]; then
        echo "run_bad: FAIL the check failed on $name for another reason: $verdict"
        status=1
    else
        echo "run_bad: $name rejected: ${verdict#check_clock_gates: FAIL }"
        grep -m 3 'WRONG$' "$bad/check.log"
    fi
done

((status == 0)) || exit 1
echo "run_bad: pass, the check failed on every gate held open"
