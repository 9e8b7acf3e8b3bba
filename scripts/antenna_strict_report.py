#!/usr/bin/env python3
"""Reads the report database of the stricter antenna deck and judges it.

Every item must be a metal ratio rule (Ant.b_LAYER) whose cumulative ratio
up to that layer is read from the item; any other rule's item, an item
without its ratio, or a report that cannot be read fails. The metal ratios
are printed against the kit's limit of 200, and the check fails when one
exceeds the allowance given with --allow (default 200, the kit's limit).
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
LIMIT = 200.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--allow", type=float, default=LIMIT)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna_strict: FAIL cannot read {args.report}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        sys.exit(f"antenna_strict: FAIL {args.report} has no categories or items section")

    failures = []
    gates = {}
    for item in root.find("items").iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match or match.group(1) not in CUMULATIVE:
            failures.append(f"{category} at {polygon}: not a metal ratio rule")
            continue
        key = CUMULATIVE[match.group(1)]
        ratio = None
        for value in values:
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if found and found.group(1) == key:
                ratio = float(found.group(2))
        if ratio is None or polygon is None:
            failures.append(f"{category}: item without {key} or polygon")
            continue
        gates.setdefault(polygon, {})[match.group(1)] = ratio
        if ratio > args.allow:
            failures.append(f"{category} at {polygon}: ratio {ratio:.2f} over {args.allow:g}")

    for polygon, ratios in sorted(gates.items()):
        layers = ", ".join(f"{layer} {ratio:.2f}" for layer, ratio in ratios.items())
        print(f"antenna_strict: gate {polygon}: {layers}")
    # The deck lists only gates over the limit, so an empty report has no
    # ratio to give.
    if gates:
        worst = max(max(ratios.values()) for ratios in gates.values())
        print(f"antenna_strict: {len(gates)} gate shapes over the kit's limit of {LIMIT:g}, "
              f"worst cumulative ratio {worst:.2f}, allowance {args.allow:g}")
    elif not failures:
        print(f"antenna_strict: no gate over the kit's limit of {LIMIT:g}")
    for failure in failures:
        print(f"antenna_strict: {failure}")
    if failures:
        sys.exit(f"antenna_strict: FAIL {len(failures)} items")
    print("antenna_strict: PASS")


if __name__ == "__main__":
    main()
