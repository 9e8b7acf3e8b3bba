#!/usr/bin/env bash
# the reset check on a copy of the RTL whose live_enable flags have no reset
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/reset_x}
bad=$WORK/bad
rm -rf "$bad"
mkdir -p "$bad"
cp -r rtl "$bad/rtl"

if ! patch -p1 -d "$bad" <tests/cases/reset_x/live_enable_reset.patch; then
    echo "run_bad: FAIL the patch does not apply"
    exit 1
fi

WORK=$bad/work SOURCE=$bad scripts/check_reset_x.sh | tee "$bad/check.log"
status=${PIPESTATUS[0]}

# The flags are unknown from the release of the dsp_clk reset, so the engine
# clock gates see it first, and the LIVE field of STATUS shows it on APB.
verdict=$(tail -n 1 "$bad/check.log")
if ((status != 1)); then
    echo "run_bad: FAIL the check exited with $status on the bad design"
    exit 1
fi
if [[ $verdict != "check_reset_x: FAIL clock gate of engine 0 unknown at "*", order dsp_first" ]]; then
    echo "run_bad: FAIL the check failed for another reason: $verdict"
    exit 1
fi
if ! grep -q "^reset_x dsp_first: apb_prdata unknown in the read of STATUS " "$bad/work/dsp_first.log"; then
    echo "run_bad: FAIL the STATUS read did not show the unknown flags"
    exit 1
fi
echo "run_bad: pass, the check failed on the missing reset"
