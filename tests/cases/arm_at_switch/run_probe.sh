#!/usr/bin/env bash
# counts the ARM writes of revision 2's bench runs that execute in the clock of
# a strobe that switches their position
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/arm_at_switch}
DESIGN_JSON=${DESIGN_JSON:-build/rev2/design.json}
BENCH_TB=${BENCH_TB:-build/rev2/src/tb/ddc_pool_tb.sv}
JOBS=${JOBS:-4}
SIM_TIMEOUT=${SIM_TIMEOUT:-120}
NAME=arm_at_switch

fail() {
    echo "$NAME probe: FAIL $*"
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
monitor=tests/cases/$NAME/${NAME}_tb.sv
for file in "$DESIGN_JSON" "$BENCH_TB" "$liberty" "${memories[@]}" "$monitor"; do
    [[ -f $file ]] || fail "missing file $file"
done
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")
((${#sources[@]} > 0)) || fail "no sources in $DESIGN_JSON"
for file in "${sources[@]}"; do
    [[ -f $file ]] || fail "missing source $file"
done
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$DESIGN_JSON") ||
    fail "no clock period in $DESIGN_JSON"

# Runs are given as arguments, one plusargs string each. By default they are
# the bench entry that chains the scenario and the scenario alone.
runs=("$@")
if ((${#runs[@]} == 0)); then
    chained=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN_JSON" |
        grep -m 1 -E "(^| )\+then=$NAME( |$)")
    [[ -n $chained ]] || fail "no bench run in $DESIGN_JSON chains $NAME"
    first=${chained%% *}
    runs=("$chained" "+scenario=$(dirname "${first#+scenario=}")/$NAME")
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# build, with the sign-off bench's options and the monitor as top
python3 scripts/liberty_cells.py "$liberty" "$WORK/cells.sv" >"$WORK/cells.log" 2>&1 ||
    fail "cannot derive the cell models, see $WORK/cells.log"
options=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique --output-groups 4
    --output-split-cfuncs 1000 --top-module ${NAME}_tb -o bench -j "$JOBS")
verilator "${options[@]}" --Mdir "$WORK/obj" "$WORK/cells.sv" "${memories[@]}" "${sources[@]}" "$BENCH_TB" \
    "$monitor" >"$WORK/build.log" 2>&1 || fail "the monitor does not build, see $WORK/build.log"
echo "$NAME probe: ${#sources[@]} files from $(dirname "${sources[0]}"), ${#runs[@]} runs"

# runs
status=0
for index in "${!runs[@]}"; do
    plusargs=${runs[$index]}
    log=$WORK/run_$index.log
    # shellcheck disable=SC2086
    timeout "$SIM_TIMEOUT" "$WORK/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period" >"$log" 2>&1
    exit_status=$?
    verdict=$(grep -m 1 -E '^BENCH (PASS|FAIL)' "$log")
    summary=$(grep -m 1 "^${NAME}_tb: " "$log")
    echo "run $plusargs: exit $exit_status, ${verdict:-no bench verdict}"
    if ((exit_status != 0)); then
        echo "  the simulation exited with $exit_status, see $log"
        status=1
        continue
    fi
    if [[ -z $verdict ]]; then
        echo "  no bench verdict, see $log"
        status=1
        continue
    fi
    if [[ ! $summary =~ ^${NAME}_tb:\ ([0-9]+)\ ARM\ starts,\ ([0-9]+)\ in\ the\ clock ]]; then
        echo "  no count from the monitor, see $log"
        status=1
        continue
    fi
    arms=${BASH_REMATCH[1]}
    meets=${BASH_REMATCH[2]}
    ((meets == $(grep -c '^meet: ' "$log"))) || { echo "  the count disagrees with the meet lines, see $log"; status=1; }

    # meets and offsets by scenario, from the bench's line at each start
    awk '
        /^scenario / { scenario = $2; sub(/:$/, "", scenario); n = split(scenario, parts, "/"); scenario = parts[n] }
        /^meet: / { meets[scenario]++; text = $0; sub(/^meet: /, "", text); print "  meet in " scenario ": " text }
        /^near: / { offsets[scenario] = offsets[scenario] " " $NF }
        END {
            for (name in offsets) print "  near misses in " name ", clocks from the switch:" offsets[name]
            for (name in meets) print "  " name ": " meets[name] " meets"
        }
    ' "$log"
    echo "  $arms ARM starts, $meets in the clock of a strobe that switches their position"
    if ((meets == 0)); then
        echo "  no ARM met the strobe that switches its position"
        status=1
    fi
done

((status == 0)) || fail "see the runs above"
echo "$NAME probe: pass"
