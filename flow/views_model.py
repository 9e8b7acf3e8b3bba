#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{', re.M)
TIMING = re.compile(r"^\s*timing\(\)\s*\{", re.M)
GROUP = re.compile(r'^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([^)]*)\)\s*\{(.*?)^\s*\}', re.M | re.S)
VALUES = re.compile(r'(values\(")([^"]*)("\))')
INDEX = re.compile(r'index_1\("([^"]*)"\)')
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)(\w+)(\s*\))", re.M)
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$", re.M)
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}


def fail(message):
    sys.exit("views_model: %s" % message)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def lookup(indexes, values, x):
    if len(values) == 1:
        return values[0]
    low = 0
    while low < len(indexes) - 2 and x > indexes[low + 1]:
        low += 1
    x0, x1 = indexes[low], indexes[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.replace("{", "").replace("}", "").split()
        if len(words) not in (5, 6):
            fail("%s: cannot read '%s'" % (path, line))
        port, kind, edge, clock = words[:4]
        value = float(words[4])
        load = float(words[5]) if len(words) == 6 else None
        key = (port, kind, edge, clock)
        if kind in ("setup", "hold", "late"):
            value = max(value, figures[key][0]) if key in figures else value
        else:
            value = min(value, figures[key][0]) if key in figures else value
        figures[key] = (value, load)
    return figures


def end_of_group(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group at %d is never closed" % start)


# Scalar checks take the block's figure. Clock-to-output tables move so that
# they give the block's delay at the load it was measured with, and the early
# copy scales their load-dependent part by the ratio of the cell derates.
def patch(text, figures, side, ratio, used, missing):
    out = []
    last = 0
    for pin in PIN.finditer(text):
        port = pin.group(1)
        pin_end = end_of_group(text, pin.start())
        capacitance = re.search(r"capacitance\s*:\s*([0-9.eE+-]+)\s*;", text[pin.start():pin_end])
        for timing in TIMING.finditer(text, pin.start(), pin_end):
            timing_end = end_of_group(text, timing.start())
            body = text[timing.start():timing_end]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            if not related or not kind or kind.group(1) not in KINDS:
                continue
            kind = KINDS[kind.group(1)]
            if kind == "late" and side == "early":
                kind = "early"

            def replace(group):
                name = group.group(2)
                edge = "rise" if name in ("rise_constraint", "cell_rise") else "fall"
                key = (port, kind, edge, related.group(1))
                if key not in figures:
                    missing.add(key)
                    return group.group(0)
                used.add(key)
                figure, load = figures[key]
                inner = group.group(4)
                values = numbers(VALUES.search(inner).group(2))
                if name.endswith("constraint"):
                    new = [figure] * len(values)
                else:
                    index = INDEX.search(inner)
                    indexes = numbers(index.group(1)) if index else [0.0]
                    at = lookup(indexes, values, float(capacitance.group(1)) + load)
                    new = [figure + (value - at) * (ratio if side == "early" else 1.0) for value in values]
                text_values = ",".join("%.5f" % value for value in new)
                return group.group(0).replace(VALUES.search(inner).group(0), 'values("%s")' % text_values)

            out.append(text[last:timing.start()])
            out.append(GROUP.sub(replace, body))
            last = timing_end
    out.append(text[last:])
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--figures", required=True, type=Path)
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--out-early", required=True, type=Path)
    args = parser.parse_args()

    factors = {side: float(value) for side, value in DERATE.findall(args.sdc.read_text())}
    if sorted(factors) != ["early", "late"]:
        fail("%s lacks an early or late -cell_delay derate" % args.sdc)
    figures = read_figures(args.figures)
    text = args.model.read_text()
    used = set()
    missing = set()
    late = patch(text, figures, "late", 1.0, used, missing)
    early = patch(late, figures, "early", factors["early"] / factors["late"], used, missing)
    early, renamed = LIBRARY.subn(lambda name: "%s%s_early%s" % (name.group(1), name.group(2), name.group(3)), early, count=1)
    if renamed != 1:
        fail("%s has no library name" % args.model)
    unused = sorted(set(figures) - used)
    if unused:
        fail("%d figures match no arc of %s, the first %s" % (len(unused), args.model, " ".join(unused[0])))

    for target, content in ((args.out, late), (args.out_early, early)):
        partial = target.with_name("partial_" + target.name)
        partial.write_text(content)
        partial.replace(target)
    kinds = {}
    for key in used:
        kinds[key[1]] = kinds.get(key[1], 0) + 1
    print("views_model: %s and %s from %s, %s" % (args.out, args.out_early, args.model,
          ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items()))))
    kept = sorted({"%s %s" % (key[0], key[1]) for key in missing})
    if kept:
        print("views_model: kept as written, without a check path in the block: %s" % ", ".join(kept))


if __name__ == "__main__":
    main()
