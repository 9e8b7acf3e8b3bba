#!/usr/bin/env bash
# the port A check on release 1.2's netlist, whose coefficient address and
# data flops keep the dsp_clk reset, and on copies with those resets mended
# as the ECO mends them and held active instead
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/port_a_reset}
NETLIST=${NETLIST:-build/flow/final/ddc_pool.v}
export KIT_DIR=${KIT_DIR:-build/kit}
export TOP=${TOP:-ddc_pool}
THREADS=${THREADS:-1}
rm -rf "$WORK"
mkdir -p "$WORK"

fail() {
    echo "run_bad: FAIL $*"
    exit 1
}

check() {
    NETLIST=$1 openroad -no_init -no_splash -threads "$THREADS" -exit -log "$2" scripts/check_port_a_reset.tcl >/dev/null
}

# Every run reads one copy, because the flow can rewrite the netlist meanwhile.
[[ -s $NETLIST ]] || fail "no netlist at $NETLIST"
cp "$NETLIST" "$WORK/release.v"

# RESET_B of the 24 flops: the first twelve on the netlist's tie-high net,
# the others on a new sg13g2_inv_1 whose input is on its tie-low net (mended),
# or on a tie-high net through that inverter (held active). A last copy
# leaves the net of coef_a_addr[0] without its driver (undriven).
python3 - "$WORK" <<'EOF' || fail "cannot write the copies"
import re
import sys

work = sys.argv[1]
text = open(f"{work}/release.v").read()
high = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(([^)]+)\)", text)
low = re.search(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^)]+)\)", text)
if not high or not low:
    sys.exit("run_bad: no sg13g2_tiehi or sg13g2_tielo in the netlist")
flop = re.compile(r"(\\coef_a_(?:addr|wdata)\[\d+\]_reg\s*\([^;]*?\.RESET_B\()([^)]*)(\))")
for name, hold_input in (("mended", low.group(1)), ("active", high.group(1))):
    count = 0

    def reconnect(match):
        global count
        count += 1
        net = high.group(1) if count <= 12 else "port_a_hold"
        return match.group(1) + net + match.group(3)

    copy = flop.sub(reconnect, text)
    if count != 24:
        sys.exit(f"run_bad: {count} RESET_B pins of coef_a_addr and coef_a_wdata found, not 24")
    hold = f"  sg13g2_inv_1 port_a_hold_inv (\n    .A({hold_input}),\n    .Y(port_a_hold)\n  );\nendmodule"
    copy, modules = re.subn(r"^endmodule", lambda match: hold, copy, flags=re.M)
    if modules != 1:
        sys.exit(f"run_bad: {modules} modules in the netlist, not 1")
    copy = re.sub(r"^module[^;]*;", lambda match: match.group(0) + "\n  wire port_a_hold;", copy, count=1, flags=re.M)
    open(f"{work}/{name}.v", "w").write(copy)

copy, count = re.subn(r"(\\coef_a_addr\[0\]_reg\s*\([^;]*?\.Q\()[^)]*(\))", r"\g<1>\2", text)
if count != 1:
    sys.exit(f"run_bad: {count} Q pins of coef_a_addr[0] found, not 1")
open(f"{work}/undriven.v", "w").write(copy)
EOF

expected=$(for bit in {0..7}; do echo "coef_a_addr[$bit]_reg"; done; for bit in {0..15}; do echo "coef_a_wdata[$bit]_reg"; done)
expected=$(sort <<<"$expected")

# release 1.2
check "$WORK/release.v" "$WORK/release.log"
status=$?
grep "flops reached" "$WORK/release.log"
((status == 1)) || fail "the check exited with $status on release 1.2's netlist"
failed=$(grep -c "^FAIL " "$WORK/release.log")
((failed == 1)) || fail "the check failed $failed checks on release 1.2's netlist, not only the live clears"
grep -q "^FAIL  no flop with a live asynchronous set or clear drives their port A (24 do)" "$WORK/release.log" ||
    fail "the check did not find 24 flops with a live clear, see $WORK/release.log"
listed=$(grep -oP "^ {8}\K\S+(?= \(sg13g2_\w+\) RESET_B on )" "$WORK/release.log" | sort)
[[ $listed == "$expected" ]] || fail "the check listed other flops than coef_a_addr and coef_a_wdata, see $WORK/release.log"

# mended copy
check "$WORK/mended.v" "$WORK/mended.log"
status=$?
grep "flops reached" "$WORK/mended.log"
((status == 0)) || fail "the check exited with $status on the mended copy, see $WORK/mended.log"
grep -q "^coefficient RAMs: .*, 24 flops reached, 0 flops with a live clear$" "$WORK/mended.log" ||
    fail "the mended copy does not reach 24 flops without a live clear, see $WORK/mended.log"

# reset held active through the inverter
check "$WORK/active.v" "$WORK/active.log"
status=$?
grep "flops reached" "$WORK/active.log"
((status == 1)) || fail "the check exited with $status on the copy held in reset"
listed=$(grep -oP "^ {8}\K\S+(?= \(sg13g2_\w+\) RESET_B held active$)" "$WORK/active.log" | wc -l)
((listed == 12)) || fail "the check listed $listed flops held in reset, not 12, see $WORK/active.log"

# port A net without a driver
check "$WORK/undriven.v" "$WORK/undriven.log"
status=$?
grep "flops reached" "$WORK/undriven.log"
((status == 1)) || fail "the check exited with $status on the copy with an undriven net"
grep -q "^FAIL  every driver of their port A is classified (1 not)" "$WORK/undriven.log" ||
    fail "the check did not find one unclassified driver, see $WORK/undriven.log"
grep -qP "^ {8}net \S+ has 0 drivers$" "$WORK/undriven.log" || fail "the check did not name the undriven net, see $WORK/undriven.log"

echo "run_bad: pass, the check failed on release 1.2's resets, on resets held active and on an undriven net, and passed on the mended copy"
