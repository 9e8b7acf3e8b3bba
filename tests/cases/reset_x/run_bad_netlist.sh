#!/usr/bin/env bash
# the reset check on a copy of the netlist whose ready_count flops in out_align have no reset
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/reset_x_netlist}
NETLIST=${NETLIST:-build/flow/synth/ddc_pool.v}
bad=$WORK/bad
rm -rf "$bad"
mkdir -p "$bad"

fail() {
    echo "run_bad_netlist: FAIL $*"
    exit 1
}

# Both runs read one copy, because the flow can rewrite the netlist meanwhile.
[[ -s $NETLIST ]] || fail "no netlist at $NETLIST"
cp "$NETLIST" "$bad/good.v"

# tie RESET_B high on the three ready_count flops
python3 - "$bad/good.v" "$bad/ddc_pool.v" <<'EOF' || fail "cannot remove the reset in the copy"
import re
import sys

text = open(sys.argv[1]).read()
flop = re.compile(r"(\\u_out_align\.ready_count\[\d\]_reg\s*\([^;]*?\.RESET_B\()([^)]*)(\))")
text, count = flop.subn(r"\g<1>1'b1\3", text)
if count != 3:
    sys.exit(f"run_bad_netlist: {count} RESET_B pins of ready_count found, not 3")
open(sys.argv[2], "w").write(text)
EOF
changed=$(diff "$bad/good.v" "$bad/ddc_pool.v" | grep -c "^> *\.RESET_B(1'b1)")
((changed == 3)) || fail "the copy differs in $changed RESET_B pins, not 3"

# unmodified netlist
WORK=$bad/good NETLIST=$bad/good.v scripts/check_reset_x.sh >"$bad/good.log"
status=$?
tail -n 1 "$bad/good.log"
((status == 0)) || fail "the check does not pass on the unmodified netlist, see $bad/good.log"

# netlist without the reset
WORK=$bad/work NETLIST=$bad/ddc_pool.v scripts/check_reset_x.sh | tee "$bad/check.log"
status=${PIPESTATUS[0]}

# Without its reset the count stays unknown, so the output registers load an
# unknown release at the first edge after the dsp_clk domain leaves reset, and
# every carrier output follows. Nothing on the APB side or at the kit pins
# depends on the count.
verdict=$(tail -n 1 "$bad/check.log")
if ((status != 1)); then
    fail "the check exited with $status on the bad netlist"
fi
if [[ $verdict != "check_reset_x: FAIL cx_valid unknown at "*", order dsp_first" ]]; then
    fail "the check failed for another reason: $verdict"
fi
for order in dsp_first apb_first together; do
    seen=$(grep -v ": FAIL " "$bad/work/$order.log" | grep -oP "^reset_x $order: \K.*(?= unknown at )" | sort | paste -sd ,)
    if [[ $seen != "cx_i (cx_valid low),cx_q (cx_valid low),cx_tag,cx_valid" ]]; then
        fail "order $order saw these unknown signals: $seen"
    fi
done
echo "run_bad_netlist: pass, the check failed on the missing reset"
