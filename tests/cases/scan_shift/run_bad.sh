#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

ODB=${ODB:-build/flow/final/ddc_pool.odb}
WORK=${WORK:-build/flow/scan_shift_bad}
status=0

wrong() {
    echo "run_bad: $*"
    status=1
}

for fault in scan_input reset spare; do
    folder=$WORK/$fault
    mkdir -p "$folder"
    rm -f "$folder/ddc_pool.odb" "$folder/check.log"
    if ! ODB=$ODB OUT=$folder/ddc_pool.odb FAULT=$fault timeout 600 \
        openroad -no_init -no_splash -threads 4 -exit tests/cases/scan_shift/break_chain.tcl >"$folder/break.log" 2>&1 ||
        [[ ! -f $folder/ddc_pool.odb ]]; then
        tail -n 20 "$folder/break.log"
        wrong "cannot make the $fault database"
        continue
    fi
    grep '^break_chain:' "$folder/break.log"
    previous=$(sed -n 's/^break_chain: .*, after \(.*\), tied to .*$/\1/p' "$folder/break.log")

    ODB=$folder/ddc_pool.odb WORK=$folder scripts/check_scan_shift.sh >"$folder/check.log" 2>&1
    result=$?
    cat "$folder/check.log"
    if ((result != 1)) || [[ $(tail -n 1 "$folder/check.log") != "check_scan_shift: FAIL"* ]]; then
        wrong "the check did not fail on the $fault database (exit $result)"
        continue
    fi

    case $fault in
    scan_input)
        # the trace must stop at the register before the broken one, on chain 3 only
        grep -qF "scan_chains: FAIL chain 3 ends at $previous and never reaches scan_out[3]" "$folder/check.log" ||
            wrong "the trace did not report chain 3 ending at $previous"
        grep -q '^scan_chains: FAIL [0-9]* scan flip-flops are on no chain' "$folder/check.log" ||
            wrong "the trace did not report the registers cut off from chain 3"
        grep -E '^scan_chains: FAIL chain [0-24-7] ' "$folder/check.log" && wrong "the trace blamed another chain"
        ;;
    reset)
        # the trace must pass, and only chain 3 may differ, always as a 0 where a 1 was shifted in
        grep -q '^scan_chains: 8 complete chains' "$folder/check.log" && ! grep -q '^scan_chains: FAIL' "$folder/check.log" ||
            wrong "the trace did not pass, so the simulation was not tested"
        grep -q '^check_scan_shift: FAIL scan_out differs' "$folder/check.log" || wrong "the check failed for another reason"
        awk '$2 ~ /_clk$/ { rows++; if (($1 == 3) == ($5 > 0)) right++ } END { exit !(rows == 8 && right == 8) }' "$folder/check.log" ||
            wrong "the mismatches are not on chain 3 alone"
        mismatches=$(grep -c '^scan_shift_tb: mismatch' "$folder/check.log")
        stuck=$(grep -c '^scan_shift_tb: mismatch chain 3 .* expected 1 seen 0$' "$folder/check.log")
        ((mismatches > 0 && stuck == mismatches)) || wrong "the mismatches shown are not the stuck 0 of chain 3"
        ;;
    spare)
        grep -q '^scan_chains: FAIL spare flip-flop spare_\w* has a clock, reset or scan enable that is not tied' "$folder/check.log" ||
            wrong "the trace did not report the spare flip-flop on a live clock"
        ;;
    esac
done

if ((status != 0)); then
    echo "run_bad: FAIL"
    exit 1
fi
echo "run_bad: the check failed on every broken database, for the right reasons"
