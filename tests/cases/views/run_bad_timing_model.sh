#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

VIEWS_DIR=${VIEWS_DIR:-build/views}
WORK=${WORK:-build/views_test/timing_model}
CORNER=slow

fail() {
    echo "run_bad_timing_model: FAIL $*"
    exit 1
}

rm -rf "$WORK"
mkdir -p "$WORK"
python3 tests/cases/views/break_timing_model.py "$VIEWS_DIR/ddc_pool_$CORNER.lib" "$WORK/ddc_pool_$CORNER.lib" ||
    fail "cannot make the altered model"

log=$WORK/check.log
MODEL=$WORK/ddc_pool_$CORNER.lib REPORT=$WORK/report.txt VIEWS_DIR=$VIEWS_DIR CORNER=$CORNER timeout 900 \
    openroad -no_init -no_splash -threads 4 -exit scripts/check_timing_model.tcl >"$log" 2>&1
result=$?
grep -E '^(timing model|FAIL|pass)' "$log"
((result != 0)) || fail "the check passed the altered model"
grep -qE '^FAIL  rx_i\[7\] rise: model ' "$log" || fail "the check failed for another reason (exit $result)"
if grep -E '^FAIL  ' "$log" | grep -vqE '^FAIL  (rx_i\[7\] rise: |1 of the checked arcs )'; then
    fail "the check also blamed an arc that was not altered"
fi
echo "run_bad_timing_model: the check failed on the altered setup arc of rx_i[7], and on nothing else"
