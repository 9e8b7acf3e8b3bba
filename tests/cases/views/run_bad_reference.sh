#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

VIEWS_DIR=${VIEWS_DIR:-build/views}
WORK=${WORK:-build/views_test/reference}
THREADS=${THREADS:-2}
export CORNER=slow MODE=func VIEWS_DIR THREADS SLACKS=$WORK/block.tsv
export FLOW_DIR=${FLOW_DIR:-build/flow} KIT_DIR=${KIT_DIR:-build/kit} TOP=${TOP:-ddc_pool}

fail() {
    echo "run_bad_reference: FAIL $*"
    exit 1
}

rm -rf "$WORK"
mkdir -p "$WORK"
python3 tests/cases/views/break_reference.py "$VIEWS_DIR/ddc_pool.func.sdc" "$WORK/ddc_pool.func.sdc" ||
    fail "cannot make the altered SDC"

SESSION=block timeout 900 openroad -no_init -no_splash -threads "$THREADS" -exit scripts/check_timing_model.tcl \
    >"$WORK/block.log" 2>&1 || fail "the block session failed, see $WORK/block.log"

log=$WORK/check.log
SESSION=netlist HANDOFF_SDC=$WORK/ddc_pool.func.sdc REPORT=$WORK/report.txt timeout 900 \
    sta -no_init -no_splash -threads "$THREADS" -exit scripts/check_timing_model.tcl >"$log" 2>&1
result=$?
grep -E '^(hand-off|FAIL|pass)' "$log" | head -8
((result != 0)) || fail "the check passed the altered SDC"
grep -qE '^FAIL  (rx|cx)_[a-z]+(\[[0-9]+\])? (setup|hold): netlist ' "$log" || fail "the check failed for another reason (exit $result)"
if grep -E '^FAIL  ' "$log" | grep -vqE '^FAIL  ((rx|cx)_[a-z]+(\[[0-9]+\])? (setup|hold): |[0-9]+ port slacks )'; then
    fail "the check also blamed a port outside dsp_clk"
fi
echo "run_bad_reference: the check failed on the dsp_clk ports, and on nothing else"
