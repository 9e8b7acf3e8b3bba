#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DRIVER = re.compile(r"^(\s*set_driving_cell\b.*)\[all_inputs\](\s*)$")
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)(\w+)(\s*\))", re.M)
DELAY_GROUP = re.compile(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^{}]*\}")
VALUES = re.compile(r"(values\s*\()(.*?)(\)\s*;)", re.S)
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def fail(message):
    sys.exit("views_inputs: %s" % message)


# The clock ports lose their driving cell, since write_timing_model would
# count it into every arc and the chip times its own clock driver.
def derive_sdc(source, target):
    lines = source.read_text().splitlines(keepends=True)
    factors = {}
    drivers = 0
    out = []
    for line in lines:
        match = DERATE.match(line)
        if match:
            factors[match.group(1)] = float(match.group(2))
        match = DRIVER.match(line)
        if match:
            drivers += 1
            line = "%s[all_inputs -no_clocks]%s" % match.groups()
        out.append(line)
    if drivers != 1:
        fail("%s has %d set_driving_cell lines on [all_inputs], expected 1" % (source, drivers))
    if sorted(factors) != ["early", "late"]:
        fail("%s lacks an early or late -cell_delay derate" % source)
    banner = "# %s with the clock ports undriven, made by flow/views_inputs.py\n" % source
    target.write_text(banner + "".join(out))
    return factors


def scale_values(match, factor):
    body = re.sub(r'"([^"]*)"', lambda text: '"%s"' % NUMBER.sub(
        lambda number: "%.6g" % (float(number.group(0)) * factor), text.group(1)), match.group(2))
    return match.group(1) + body + match.group(3)


# write_timing_model sets the SDC's derates aside while it builds the model,
# so Liberty copies scaled by the SDC's cell delay derates carry them instead
def derate_liberty(source, target, side, factor):
    text = source.read_text()
    groups = 0

    def scale_group(match):
        nonlocal groups
        groups += 1
        scaled, count = VALUES.subn(lambda values: scale_values(values, factor), match.group(0))
        if count != 1:
            fail("%s: a %s group without exactly one values table" % (source, match.group(1)))
        return scaled

    text = DELAY_GROUP.sub(scale_group, text)
    if groups == 0:
        fail("%s has no cell_rise or cell_fall tables" % source)
    text, renamed = LIBRARY.subn(lambda name: "%s%s_%s%s" % (name.group(1), name.group(2), side, name.group(3)), text, count=1)
    if renamed != 1:
        fail("%s has no library name" % source)
    banner = "/* %s with cell delays scaled by %g (%s), made by flow/views_inputs.py */\n" % (source.name, factor, side)
    target.write_text(banner + text)
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--out-sdc", required=True, type=Path)
    parser.add_argument("--lib", nargs="+", required=True, type=Path)
    parser.add_argument("--out-lib", required=True, type=Path)
    args = parser.parse_args()

    args.out_sdc.parent.mkdir(parents=True, exist_ok=True)
    args.out_lib.mkdir(parents=True, exist_ok=True)
    factors = derive_sdc(args.sdc, args.out_sdc)
    for source in args.lib:
        for side, factor in factors.items():
            target = args.out_lib / ("%s_%s.lib" % (source.stem, side))
            groups = derate_liberty(source, target, side, factor)
            print("views_inputs: %s, %d delay tables scaled by %g" % (target, groups, factor))


if __name__ == "__main__":
    main()
