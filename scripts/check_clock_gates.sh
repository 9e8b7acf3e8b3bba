#!/usr/bin/env bash
# gated clocks of the engines and MAC units, judged from the ports in every bench run
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=${WORK:-build/clock_gates}
DESIGN_JSON=${DESIGN_JSON:-design.json}
BENCH_TB=${BENCH_TB:-tb/ddc_pool_tb.sv}
SOURCE=${SOURCE:-.}
JOBS=${JOBS:-4}
SIM_TIMEOUT=${SIM_TIMEOUT:-120}
MIN_CLOCKS=64
KINDS=("closed since reset" "closed after drain" "open while live" "held open by scan_en")
GATES=("engine 0" "engine 1" "mac unit 0" "mac unit 1" "mac unit 2" "mac unit 3")
start=$SECONDS

fail() {
    echo "check_clock_gates: FAIL $*"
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
monitor=tests/cases/clock_gates/clock_gates_tb.sv
for file in "$liberty" "${memories[@]}" "$BENCH_TB" "$monitor" tests/cases/clock_gates.scn tests/cases/clock_gates.exp; do
    [[ -f $file ]] || fail "missing file $file"
done
rm -rf "$WORK"
mkdir -p "$WORK"

sources=()
while read -r file; do
    [[ -f $SOURCE/$file ]] || fail "missing source $SOURCE/$file"
    sources+=("$SOURCE/$file")
done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")
((${#sources[@]} > 0)) || fail "no sources in design.json"

# The idle-drop scenario first, with scan_en raised once every position has
# drained, then every bench run.
runs=("+scenario=tests/cases/clock_gates +scan_hold=7500")
mapfile -t -O 1 runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN_JSON")
((${#runs[@]} > 1)) || fail "no bench runs in design.json"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN_JSON") ||
    fail "no clock period in design.json"

# cells from the kit's Liberty functions, as in the add and drop runs
python3 scripts/liberty_cells.py "$liberty" "$WORK/cells.sv" >"$WORK/cells.log" 2>&1 ||
    fail "cannot derive the cell models, see $WORK/cells.log"
grep -q '^module sg13g2_slgcp_1 ' "$WORK/cells.sv" || fail "no clock gate cell in $WORK/cells.sv"

# build, with the sign-off bench's options and the monitor as top
echo "check_clock_gates: ${#sources[@]} files from $SOURCE, ${#runs[@]} runs"
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --output-groups 4
    --output-split-cfuncs 1000 --top-module clock_gates_tb -o bench -j "$JOBS")
verilator "${options[@]}" --Mdir "$WORK/obj" "$WORK/cells.sv" "${memories[@]}" "${sources[@]}" "$BENCH_TB" \
    "$monitor" >"$WORK/build.log" 2>&1 || fail "the monitor does not build, see $WORK/build.log"
echo "check_clock_gates: built in $((SECONDS - start)) s"

# runs
problems=()
for plusargs in "${runs[@]}"; do
    name=$(basename "${plusargs%% *}")
    log=$WORK/$name.log
    # shellcheck disable=SC2086
    timeout "$SIM_TIMEOUT" "$WORK/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" >"$log" 2>&1
    status=$?
    verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
    summary=$(grep -m 1 '^clock_gates_tb: ' "$log")
    echo "run $name: exit $status, ${verdict:-no bench verdict}, ${summary#clock_gates_tb: }"
    grep '^gate: ' "$log" | sed "s/^gate: /  /"
    ((status == 0)) || problems+=("$name exited with $status")
    [[ $verdict == "BENCH PASS" ]] || problems+=("$name has no BENCH PASS")
    [[ -n $summary ]] || problems+=("$name judged nothing")
    grep '^gate: ' "$log" | sed "s/^gate: /$name | /" >>"$WORK/windows.txt"
done
[[ -s $WORK/windows.txt ]] || fail "no window judged"

# every gate must have been judged in every kind of window
echo "summary: gate | window | windows | clocks | edges | wrong"
wrong_windows=()
for gate in "${GATES[@]}"; do
    for kind in "${KINDS[@]}"; do
        read -r count clocks edges wrong longest < <(awk -F' [|] ' -v gate="$gate" -v kind="$kind" '
            $2 == gate && $3 == kind {
                count++
                split($5, c, " ")
                split($6, e, " ")
                clocks += c[1]
                edges += e[1]
                if (c[1] > longest) longest = c[1]
                if ($7 != "ok") wrong++
            }
            END { printf "%d %d %d %d %d\n", count, clocks, edges, wrong, longest }
        ' "$WORK/windows.txt")
        echo "  $gate | $kind | $count | $clocks | $edges | $wrong"
        ((longest >= MIN_CLOCKS)) || problems+=("no $kind window of $MIN_CLOCKS clocks for $gate")
        ((wrong == 0)) || wrong_windows+=("$gate $kind")
    done
done

echo "check_clock_gates: $(wc -l <"$WORK/windows.txt") windows in ${#runs[@]} runs, $((SECONDS - start)) s"
if ((${#wrong_windows[@]} > 0)); then
    problems+=("wrong windows: $(IFS=,; echo "${wrong_windows[*]}" | sed 's/,/, /g')")
fi
if ((${#problems[@]} > 0)); then
    fail "$(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')"
fi
echo "check_clock_gates: pass"
