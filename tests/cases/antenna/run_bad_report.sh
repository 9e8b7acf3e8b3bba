#!/usr/bin/env bash
# The stricter antenna check's reader on reports written here: it must fail
# on a ratio over the limit, on a rule that is not a metal ratio, on an item
# without its ratio, on a report cut short and on a missing one, and pass a
# report without items, giving no ratio for it.
set -uo pipefail
cd "$(dirname "$0")/../../.."

WORK=${WORK:-build/antenna_strict_test}
rm -rf "$WORK"
mkdir -p "$WORK"

fail() {
    echo "run_bad_report: FAIL $*"
    exit 1
}

# report WITH ITEMS: writes a report database with the given items
report() {
    cat <<HEAD
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>Ant.b_Metal4</name></category>
 </categories>
 <items>
HEAD
    cat
    cat <<TAIL
 </items>
</report-database>
TAIL
}

item() {
    local category=$1 key=$2 ratio=$3
    cat <<ITEM
  <item>
   <category>'$category'</category>
   <values>
    <value>polygon: (10,10;10,11;10.13,11;10.13,10)</value>
    <value>[#m4_ratio] float: 190</value>
    <value>[#$key] float: $ratio</value>
   </values>
  </item>
ITEM
}

: | report >"$WORK/empty.lyrdb"
item Ant.b_Metal4 sum_m1_m4 230.5 | report >"$WORK/over.lyrdb"
item Ant.a sum_m1_m4 120 | report >"$WORK/rule.lyrdb"
item Ant.b_Metal4 sum_m1_m3 120 | report >"$WORK/missing.lyrdb"
item Ant.b_Metal4 sum_m1_m4 199 | report | head -n 12 >"$WORK/cut.lyrdb"

python3 scripts/antenna_strict_report.py "$WORK/empty.lyrdb" >"$WORK/empty.out" || fail "a report without items failed"
cat "$WORK/empty.out"
grep -q "no gate over" "$WORK/empty.out" || fail "a report without items does not say that no gate is over the limit"
if grep -q "ratio [0-9]" "$WORK/empty.out"; then
    fail "a report without items gives a ratio"
fi
rm -f "$WORK/absent.lyrdb"
if python3 scripts/antenna_strict_report.py "$WORK/absent.lyrdb"; then
    fail "a missing report passed"
fi
echo "run_bad_report: a missing report failed, as it must"
for bad in over rule missing cut; do
    if python3 scripts/antenna_strict_report.py "$WORK/$bad.lyrdb"; then
        fail "the report $bad passed"
    fi
    echo "run_bad_report: $bad failed, as it must"
done
echo "run_bad_report: every bad report failed"
