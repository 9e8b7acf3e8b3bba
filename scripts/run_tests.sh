#!/usr/bin/env bash
# the project's test command: each step must pass, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# the flow is pinned at 4 threads, as the recorded runs were made
FLOW_THREADS=4
mkdir -p build/test
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/test/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 40 "$log"
    fi
}

verdict_is() {
    local log=$1
    shift
    local last
    last=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -n 1)
    for word in "$@"; do
        [[ $last == "SIGNOFF $word"* ]] && return 0
    done
    return 1
}

signoff_only() {
    local out=$1
    local only=$2
    signoff run signoff/ddc_pool.toml --only "$only" --out "$out" -j "$THREADS" | tee "$out.log"
    verdict_is "$out.log" PARTIAL OPEN PASS
}

signoff_early() {
    local out=build/signoff/early
    signoff run signoff/ddc_pool.toml --early build/flow/place/ddc_pool.odb --out "$out" -j "$THREADS" | tee "$out.log"
    verdict_is "$out.log" PARTIAL
}

vectors_current() {
    rm -rf build/test/vectors
    mkdir -p build/test/vectors
    cp tests/cases/*.scn build/test/vectors/
    python3 model/gen_vectors.py --cases build/test/vectors
    local status=0
    for expected in tests/cases/*.exp; do
        if ! cmp -s "$expected" "build/test/vectors/$(basename "$expected")"; then
            echo "stale: $expected differs from the model's output"
            status=1
        fi
    done
    return $status
}

table_current() {
    python3 rtl/gen_nco_table.py --output build/test/nco_table.sv
    cmp rtl/nco_table.sv build/test/nco_table.sv
}

mkdir -p build/signoff
step lock signoff lock
step table table_current
step model python3 -m pytest -q model/tests
step vectors vectors_current
step bench signoff_only build/signoff/bench lock,design,bench
step mutants signoff_only build/signoff/mutants mutants
step coverage signoff_only build/signoff/coverage coverage
step reset_x make -s check-reset-x check-reset-x-test
step clock_gates make -s check-clock-gates check-clock-gates-test
step antenna_reader make -s check-antenna-strict-test
step flow make -s flow-ci flow-ci-test THREADS="$FLOW_THREADS"
step place make -s place THREADS="$FLOW_THREADS"
step early signoff_early
step floorplan make -s check-floorplan check-floorplan-test THREADS="$FLOW_THREADS"

echo "tests: ${passed} passed, ${failed} failed"
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
    exit 1
fi
