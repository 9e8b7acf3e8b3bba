#!/usr/bin/env bash
# the project's test command: each step must pass, and a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# the flow is pinned at 4 threads, as the recorded runs were made
FLOW_THREADS=4
mkdir -p build/test
step() {
    local name=$1
    shift
    local log=build/test/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" >"build/test/$name.result"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" >"build/test/$name.result"
    fi
}

# a lane runs its steps in order and reports each as it ends
lane() {
    local name
    for name in "$@"; do
        step "$name" ${commands[$name]}
        cat "build/test/$name.result"
        [[ $(cat "build/test/$name.result") == FAIL* ]] && tail -n 40 "build/test/$name.log"
    done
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

rev2_bench() {
    local out=build/signoff/rev2_bench
    signoff run signoff/ddc_pool_rev2.toml --only lock,design,bench --out "$out" -j "$THREADS" | tee "$out.log"
    verdict_is "$out.log" PARTIAL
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
rm -f build/test/*.result
declare -A commands=(
    [lock]="signoff lock"
    [table]="table_current"
    [model]="python3 -m pytest -q model/tests"
    [vectors]="vectors_current"
    [bench]="signoff_only build/signoff/bench lock,design,bench"
    [mutants]="signoff_only build/signoff/mutants mutants"
    [coverage]="signoff_only build/signoff/coverage coverage"
    [reset_x]="make -s check-reset-x check-reset-x-test"
    [clock_gates]="make -s check-clock-gates check-clock-gates-test"
    [antenna_reader]="make -s check-antenna-strict-test"
    [rev2_copy]="make -s rev2-copy"
    [rev2_model]="make -s rev2-model-test"
    [rev2_vectors]="make -s rev2-vectors"
    [rev2_bench]="rev2_bench"
    [rev2_arm_probe]="make -s rev2-check-arm-at-switch rev2-check-arm-at-switch-test THREADS=$THREADS"
    [flow]="make -s flow-ci flow-ci-test THREADS=$FLOW_THREADS"
    [place]="make -s place THREADS=$FLOW_THREADS"
    [early]="signoff_early"
    [floorplan]="make -s check-floorplan check-floorplan-test THREADS=$FLOW_THREADS"
)
order=(lock table model vectors bench mutants coverage reset_x clock_gates antenna_reader
    rev2_copy rev2_model rev2_vectors rev2_bench rev2_arm_probe flow place early floorplan)

# The flow's lane shares no file with the other, so the two run side by side.
lane flow place early floorplan &
flow_lane=$!
lane lock table model vectors bench mutants coverage reset_x clock_gates antenna_reader \
    rev2_copy rev2_model rev2_vectors rev2_bench rev2_arm_probe
wait $flow_lane

passed=0
failed=0
failures=()
for name in "${order[@]}"; do
    if [[ $(cat "build/test/$name.result" 2>/dev/null) == PASS* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "tests: ${passed} passed, ${failed} failed"
if ((failed > 0)); then
    echo "failed: ${failures[*]}"
    exit 1
fi
