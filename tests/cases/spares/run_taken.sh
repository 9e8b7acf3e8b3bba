#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

CHECK=${1:-}
ODB=${ODB:-build/flow/final/ddc_pool.odb}
WORK=${WORK:-build/flow/taken_$CHECK}
cases=tests/cases/spares
status=0

wrong() {
    echo "run_taken: $*"
    status=1
}

[[ $CHECK == scan || $CHECK == floorplan ]] || { echo "run_taken: FAIL give scan or floorplan"; exit 1; }
[[ -f $ODB ]] || { echo "run_taken: FAIL no database at $ODB"; exit 1; }

# Each case: name, database (release, or a fault for take_spare.tcl), list,
# then the messages that the check must give. A case without messages must pass.
if [[ $CHECK == scan ]]; then
    failed='^(scan_chains|scan_shift_tb): FAIL'
    table=(
        "empty|release|$cases/empty.txt|"
        "missing|release|$WORK/missing/absent.txt|cannot read the list of taken spares"
        "not_spare|release|$cases/not_spare.txt|is no spare cell"
        "no_cell|release|$cases/no_cell.txt|is no cell of the database"
        "wrong_master|release|$cases/wrong_master.txt|is a sg13g2_sdfrbpq_1, listed as sg13g2_sdfrbpq_2"
        "twice|release|$cases/twice.txt|is listed twice"
        "short_line|release|$cases/short_line.txt|line 2 is not INSTANCE MASTER USE"
        "taken|none|list|"
        "off_chain|off_chain|list|taken spare flip-flop spare_\w+ \(test_register\) is on no chain"
        "untaken_clocked|untaken_clocked|list|spare flip-flop spare_\w+ has a clock, reset or scan enable that is not tied"
        "wrong_pins|wrong_pins|list|is clocked from register_gate_\w+ \(sg13g2_slgcp_1\);has its reset on tie_\w+;has its scan enable on spare_\w+_low_0"
        "apb_chain|apb_chain|list|is on chain 7, not on a dsp_clk chain;is clocked from apb_clk;has its reset on apb_reset_n"
    )
else
    failed='^FAIL '
    table=(
        "empty|release|$cases/empty.txt|"
        "missing|release|$WORK/missing/absent.txt|cannot read the list of taken spares"
        "not_spare|release|$cases/not_spare.txt|is no spare cell"
        "no_cell|release|$cases/no_cell.txt|is no cell of the database"
        "wrong_master|release|$cases/wrong_master.txt|is a sg13g2_sdfrbpq_1, listed as sg13g2_sdfrbpq_2"
        "twice|release|$cases/twice.txt|is listed twice"
        "short_line|release|$cases/short_line.txt|line 2 is not INSTANCE MASTER USE"
        "taken|none|list|"
        "off_chain|off_chain|list|taken spare flip-flop spare_\w+ on a dsp_clk chain 0 to 6 \(chain none\);5074 of 5075 scan flip-flops are in a chain"
        "untaken_clocked|untaken_clocked|list|84 spare flip-flops with clock, reset and scan enable tied spare_\w+;untaken spare cells with inputs tied and outputs open \{spare_\w+/CLK not tied\}"
        "wrong_pins|wrong_pins|list|is clocked from register_gate_\w+ \(sg13g2_slgcp_1\);has its reset on tie_\w+;has its scan enable on spare_\w+_low_0"
        "apb_chain|apb_chain|list|on a dsp_clk chain 0 to 6 \(chain 7\);is clocked from apb_clk;has its reset on apb_reset_n"
    )
fi

for row in "${table[@]}"; do
    IFS='|' read -r name database list messages <<<"$row"
    folder=$WORK/$name
    rm -rf "$folder"
    mkdir -p "$folder"

    odb=$ODB
    if [[ $database != release ]]; then
        odb=$folder/ddc_pool.odb
        list=$folder/spares_taken.txt
        if ! ODB=$ODB FAULT=$database OUT=$odb LIST=$list timeout 600 \
            openroad -no_init -no_splash -threads 4 -exit $cases/take_spare.tcl >"$folder/take.log" 2>&1 || [[ ! -f $odb ]]; then
            tail -n 20 "$folder/take.log"
            wrong "cannot make the $name database"
            continue
        fi
        grep '^take_spare:' "$folder/take.log"
    fi

    if [[ $CHECK == scan ]]; then
        TAKEN=$list ODB=$odb WORK=$folder scripts/check_scan_shift.sh >"$folder/check.log" 2>&1
    else
        TAKEN=$list ODB=$odb timeout 600 openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl >"$folder/check.log" 2>&1
    fi
    result=$?
    echo "run_taken: $name, exit $result"
    grep -E "$failed|^scan_chains: [0-9]+ complete|^check_scan_shift: pass|^check_floorplan:" "$folder/check.log"

    if [[ -z $messages ]]; then
        ((result == 0)) || wrong "the check failed on the good $name case"
        if [[ $name == taken && $CHECK == scan ]]; then
            grep -q '^scan_chains: 8 complete chains, 5075 stages, 84 spare flip-flops left out' "$folder/check.log" ||
                wrong "the taken spare is not among the stages"
        elif [[ $name == taken ]]; then
            grep -qE '^pass +taken spare flip-flop spare_\w+ on a dsp_clk chain 0 to 6 \(chain [0-6]\)' "$folder/check.log" ||
                wrong "the taken spare is on no dsp_clk chain"
        fi
        continue
    fi

    # every message given, and no fault beyond them
    ((result != 0)) || wrong "the check passed the $name case"
    IFS=';' read -r -a expected <<<"$messages"
    for message in "${expected[@]}"; do
        grep -E "$failed" "$folder/check.log" | grep -qE "$message" || wrong "the $name case did not give: $message"
    done
    grep -E "$failed" "$folder/check.log" | while read -r line; do
        for message in "${expected[@]}"; do
            [[ $line =~ $message ]] && continue 2
        done
        echo "run_taken: the $name case also gave: $line"
    done | grep . && wrong "the $name case failed for another fault"
done

if ((status != 0)); then
    echo "run_taken: FAIL"
    exit 1
fi
echo "run_taken: the $CHECK check passed the good cases and failed each bad one for its own fault"
