#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${WORK:-build/add_drop}
DESIGN_JSON=${DESIGN_JSON:-design.json}
BENCH_TB=${BENCH_TB:-tb/ddc_pool_tb.sv}
NETLIST=${NETLIST:-build/flow/final/ddc_pool.v}
VIEWS=${VIEWS:-rtl netlist}
JOBS=${JOBS:-3}
SIM_TIMEOUT=${SIM_TIMEOUT:-600}

fail() {
    echo "add_drop: FAIL $*"
    exit 1
}

# tools and inputs
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for file in "$liberty" "${memories[@]}"; do
    [[ -f $file ]] || fail "missing kit file $file"
done
if [[ " $VIEWS " == *" netlist "* ]]; then
    [[ -s $NETLIST ]] || fail "missing netlist $NETLIST"
    grep -q '^module ddc_pool' "$NETLIST" || fail "no module ddc_pool in $NETLIST"
fi
mkdir -p "$WORK"

# Cells come from the kit's Liberty functions, without delay. The kit's
# Verilog models rely on UDPs and specify-block delayed nets, which Verilator
# does not simulate faithfully.
python3 scripts/liberty_cells.py "$liberty" "$WORK/cells.sv" || fail "cannot derive the cell models"

# bench runs and period, from design.json
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN_JSON")
((${#runs[@]} > 0)) || fail "no bench runs in design.json"

# A run that chains a second scenario (+then=NAME, in revision 2's bench) is
# split in two, since the report judges one scenario a log.
split=()
for plusargs in "${runs[@]}"; do
    if [[ $plusargs =~ ^(.*)\ \+then=([^ ]+)(.*)$ ]]; then
        first="${BASH_REMATCH[1]}${BASH_REMATCH[3]}"
        scenario=${first%% *}
        split+=("$first" "$(dirname "${scenario#+scenario=}" | sed 's/^/+scenario=/')/${BASH_REMATCH[2]}${BASH_REMATCH[3]}")
    else
        split+=("$plusargs")
    fi
done
runs=("${split[@]}")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN_JSON") ||
    fail "no clock period in design.json"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")

# builds, with the options of the sign-off bench
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --output-groups 4
    --output-split-cfuncs 1000 --top-module ddc_pool_tb -o bench -j "$JOBS")
for view in $VIEWS; do
    case $view in
        rtl) design=("${rtl[@]}") ;;
        netlist) design=("$NETLIST") ;;
        *) fail "unknown view $view" ;;
    esac
    rm -rf "$WORK/$view"
    mkdir -p "$WORK/$view"
    start=$SECONDS
    verilator "${options[@]}" --Mdir "$WORK/$view/obj" "$WORK/cells.sv" "${memories[@]}" "${design[@]}" \
        "$BENCH_TB" >"$WORK/$view/build.log" 2>&1 || fail "the $view bench does not build, see $WORK/$view/build.log"
    echo "add_drop: $view built in $((SECONDS - start)) s"
done

# The netlist starts from random register and memory contents, as the reset
# must clear them. The RTL starts from zeros: in two-state simulation a reset
# synchronizer that starts low gives the asynchronous resets no falling edge,
# so registers behind a closed clock gate would keep their random start.
simulate() {
    local view=$1 plusargs=$2
    local name start
    name=$(basename "${plusargs%% *}")
    local log=$WORK/$view/$name.log
    start="+verilator+seed+1"
    [[ $view == netlist ]] && start="+verilator+rand+reset+2 +verilator+seed+1"
    # shellcheck disable=SC2086
    timeout "$SIM_TIMEOUT" "$WORK/$view/obj/bench" $start +records $plusargs \
        "+period_ns=$period" >"$log" 2>&1
    local status=$?
    echo "$status" >"$log.status"
    echo "add_drop: $view $name exit $status, $(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log" || echo 'no verdict')"
}

logs=()
for view in $VIEWS; do
    for plusargs in "${runs[@]}"; do
        while (($(jobs -rp | wc -l) >= JOBS)); do
            wait -n
        done
        simulate "$view" "$plusargs" &
        logs+=("$view=$WORK/$view/$(basename "${plusargs%% *}").log")
    done
done
wait

status=0
for entry in "${logs[@]}"; do
    log=${entry#*=}
    if [[ $(cat "$log.status" 2>/dev/null) != 0 ]]; then
        echo "add_drop: $log ended with status $(cat "$log.status" 2>/dev/null || echo unknown)"
        status=1
    fi
done

# report
python3 scripts/add_drop_report.py --out "$WORK/report.txt" "${logs[@]}" | tail -n $((${#logs[@]} + 2))
((PIPESTATUS[0] == 0)) || status=1
((status == 0)) || fail "see $WORK/report.txt"
echo "add_drop: pass, report in $WORK/report.txt"
