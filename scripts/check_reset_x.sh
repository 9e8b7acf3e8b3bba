#!/usr/bin/env bash
# four-state reset simulation: no control output is unknown after reset
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${WORK:-build/reset_x}
SOURCE=${SOURCE:-.}
ORDERS=(dsp_first apb_first together)
mkdir -p "$WORK"

fail() {
    echo "check_reset_x: FAIL $*"
    exit 1
}

# kit models, read in place
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
libraries=()
for model in "${models[@]}"; do
    [[ -f $model ]] || fail "missing model $model"
    libraries+=(-l "$model")
done

# design sources
sources=()
while read -r file; do
    [[ -f $SOURCE/$file ]] || fail "missing source $SOURCE/$file"
    sources+=("$SOURCE/$file")
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
((${#sources[@]} > 0)) || fail "no sources in design.json"

# compile
# FUNCTIONAL selects the memory models without timing checks, whose delayed
# nets would otherwise sit between the pins and the array.
echo "sources: ${#sources[@]} files from $SOURCE, models from $kit"
if ! iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$WORK/reset_x.vvp" \
        "${sources[@]}" tb/reset_x_tb.sv "${libraries[@]}" >"$WORK/compile.log" 2>&1; then
    grep -v 'sorry:' "$WORK/compile.log" | head -n 20
    fail "compile error, see $WORK/compile.log"
fi
echo "compiled: $(grep -c 'sorry:' "$WORK/compile.log") unsupported-construct notes in $WORK/compile.log"

echo "outputs: cx_valid cx_tag apb_pready apb_pslverr scan_out, at all times"
echo "outputs: cx_i cx_q apb_prdata, at all times, and apb_prdata equal to the reset values"
echo "kit pins: clock gate GATE and SCE, memory enables, and addresses while enabled"
echo "orders: ${ORDERS[*]}, each reset held the specification's 60 ns or longer"

# one run per reset order, each from an unknown state
first_failure=""
for order in "${ORDERS[@]}"; do
    log=$WORK/$order.log
    timeout 120 vvp -n "$WORK/reset_x.vvp" "+order=$order" >"$log" 2>&1
    status=$?
    grep "^reset_x $order:" "$log"
    if ((status == 124)); then
        result="time-out of the simulation, order $order"
    elif ((status != 0)); then
        result="simulator exit status $status, order $order, see $log"
    elif grep -q "^reset_x $order: pass$" "$log"; then
        result=""
    elif line=$(grep -m 1 "^reset_x $order: FAIL " "$log"); then
        result="${line#reset_x $order: FAIL }, order $order"
    else
        result="no result from the simulation, order $order, see $log"
    fi
    if [[ -n $result && -z $first_failure ]]; then
        first_failure=$result
    fi
done

if [[ -n $first_failure ]]; then
    fail "$first_failure"
fi
echo "check_reset_x: pass"
