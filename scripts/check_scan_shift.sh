#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

ODB=${ODB:-build/flow/final/ddc_pool.odb}
WORK=${WORK:-build/flow/scan_shift}
SIM_TIMEOUT=${SIM_TIMEOUT:-900}
start=$SECONDS

fail() {
    echo "check_scan_shift: FAIL $*"
    exit 1
}

# tools and inputs
for tool in openroad iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -f $ODB ]] || fail "no database at $ODB"
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for model in "$stdcell/sg13g2_stdcell.v" "$stdcell/sg13g2_udp.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [[ -f $model ]] || fail "no cell model at $model"
done
mkdir -p "$WORK"
rm -f "$WORK"/{ddc_pool.v,chains.txt,cells.v,shift.vvp,trace.log,compile.log,shift.log}

# netlist and chain trace
ODB=$ODB WORK=$WORK timeout 600 openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl >"$WORK/trace.log" 2>&1
status=$?
grep '^scan_chains:' "$WORK/trace.log"
if ((status != 0)); then
    grep -q '^scan_chains: FAIL' "$WORK/trace.log" || tail -n 20 "$WORK/trace.log"
    fail "the chain trace failed (exit $status), see $WORK/trace.log"
fi
[[ -s $WORK/ddc_pool.v ]] || fail "no netlist written"
(($(grep -vc '^#' "$WORK/chains.txt") == 8)) || fail "the trace gave no 8 chains"

# cell models: the kit's, with a delay on register outputs
python3 scripts/scan_cell_models.py "$stdcell/sg13g2_stdcell.v" "$WORK/cells.v" || fail "cannot derive the cell models"
macros=()
for name in $(grep -oE '^\s*RM_IHPSG13_\w+' "$WORK/ddc_pool.v" | sort -u); do
    [[ -f $sram/$name.v ]] || fail "no model for macro $name"
    macros+=("$sram/$name.v")
done

# shift simulation
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$WORK/shift.vvp" tb/scan_shift_tb.sv "$WORK/ddc_pool.v" "$WORK/cells.v" \
    "$stdcell/sg13g2_udp.v" "${macros[@]}" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" >"$WORK/compile.log" 2>&1 ||
    fail "the netlist does not compile, see $WORK/compile.log"
timeout "$SIM_TIMEOUT" vvp -n "$WORK/shift.vvp" +chains="$WORK/chains.txt" >"$WORK/shift.log" 2>&1
status=$?
((status == 124)) && fail "the simulation ran past $SIM_TIMEOUT s"
((status == 0)) || fail "the simulation exited with $status, see $WORK/shift.log"
grep -E '^scan_shift_tb: (mismatch|FAIL)' "$WORK/shift.log"
grep -q '^scan_shift_tb: FAIL' "$WORK/shift.log" && fail "the testbench stopped, see $WORK/shift.log"
grep -q '^scan_shift_tb: [0-9]* cycles shifted, done' "$WORK/shift.log" || fail "the simulation ended early, see $WORK/shift.log"

# results
awk '
    FNR == NR {
        if ($1 !~ /^#/) {
            clock[$1] = $2
            stages[$1] = $3
        }
        next
    }
    $1 == "scan_shift_tb:" && $2 == "chain" {
        compared[$3] = $7
        wrong[$3] = $9
    }
    END {
        printf "%5s  %-7s  %6s  %5s  %10s\n", "chain", "clock", "length", "bits", "mismatches"
        bad = 0
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in compared) || !(chain in clock)) {
                printf "%5d  no result\n", chain
                bad++
                continue
            }
            printf "%5d  %-7s  %6d  %5d  %10d\n", chain, clock[chain], stages[chain], compared[chain], wrong[chain]
            if (wrong[chain] != 0 || compared[chain] < stages[chain] + 64) {
                bad++
            }
        }
        exit (bad > 0 ? 1 : 0)
    }
' "$WORK/chains.txt" "$WORK/shift.log"
status=$?
echo "check_scan_shift: $ODB in $((SECONDS - start)) s"
((status == 0)) || fail "scan_out differs from the shifted pattern, see $WORK/shift.log"
echo "check_scan_shift: pass"
