#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
from pathlib import Path

MACROS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"]

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

DATA_TRANSITION_NS = 0.6
CLOCK_TRANSITION_NS = 0.3

TRUNK_RULE = "CLOCK_TRUNK"
TRUNK_LAYERS = ["Metal4", "Metal5"]
# Trunk nets reach their buffers' pins through Metal1 to Metal3, so the rule
# also names those layers, at their default width and spacing. Without them
# the router cannot write a trunk's pin-access wires (it stopped in
# dbWireEncoder::newPath).
ACCESS_LAYERS = ["Metal1", "Metal2", "Metal3"]

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
CLOCK = re.compile(r'^\s*clock\s*:\s*"?true"?\s*;')
LIMIT = re.compile(r'^(\s*(?:default_)?max_transition\s*:\s*)"?([0-9.eE+-]+)"?(\s*;.*)$')


def layer_rules(tech_lef, names):
    rules = {}
    for name in names:
        block = re.search(r"^LAYER %s\n(.*?)^END %s" % (name, name), tech_lef, re.S | re.M)
        if not block:
            sys.exit("platform: layer %s not found in the technology LEF" % name)
        width = float(re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", block.group(1), re.M).group(1))
        spacing = float(re.search(r"^\s*WIDTH\s+0\.00\s+([0-9.]+)", block.group(1), re.M).group(1))
        rules[name] = (width, spacing)
    return rules


def write_tech_lef(source, target):
    text = source.read_text()
    rules = layer_rules(text, TRUNK_LAYERS)
    access = layer_rules(text, ACCESS_LAYERS)

    # double width and double spacing on the trunk layers, so the trunk keeps
    # its neighbours at the distance that a plain wire of twice the width
    # would need; default width and spacing on the pin-access layers
    lines = ["NONDEFAULTRULE %s" % TRUNK_RULE]
    for name, (width, spacing) in access.items():
        lines += [
            "  LAYER %s" % name,
            "    WIDTH %.3f ;" % width,
            "    SPACING %.3f ;" % spacing,
            "  END %s" % name,
        ]
    for name, (width, spacing) in rules.items():
        lines += [
            "  LAYER %s" % name,
            "    WIDTH %.3f ;" % (2 * width),
            "    SPACING %.3f ;" % (2 * spacing),
            "  END %s" % name,
        ]
    lines.append("END %s" % TRUNK_RULE)

    if "NONDEFAULTRULE %s" % TRUNK_RULE in text:
        sys.exit("platform: the technology LEF already has a rule named %s" % TRUNK_RULE)
    head, tail = text.rsplit("END LIBRARY", 1)
    banner = "# copy of the kit's %s with the clock trunk rule, made by flow/platform.py\n" % source.name
    target.write_text(banner + head + "\n".join(lines) + "\n\nEND LIBRARY" + tail)
    return rules


def tighten_liberty(source, target):
    lines = source.read_text().splitlines(keepends=True)

    # first pass: which groups are clock pins
    clock_groups = set()
    stack = []
    serial = 0
    for line in lines:
        header = GROUP.match(line)
        if header:
            stack.append(serial)
            serial += 1
        elif CLOCK.match(line) and stack:
            clock_groups.add(stack[-1])
        stack_close(line, header, stack)

    # second pass: lower every limit above the target, never raise one
    changed = 0
    stack = []
    serial = 0
    output = []
    for line in lines:
        header = GROUP.match(line)
        if header:
            stack.append(serial)
            serial += 1
        limit = LIMIT.match(line)
        if limit:
            group = stack[-1] if stack else None
            cap = CLOCK_TRANSITION_NS if group in clock_groups else DATA_TRANSITION_NS
            value = float(limit.group(2))
            if value > cap:
                line = "%s%s%s\n" % (limit.group(1), repr(cap), limit.group(3).rstrip("\n"))
                changed += 1
        output.append(line)
        stack_close(line, header, stack)

    banner = "/* copy of the kit's %s with lower transition limits, made by flow/platform.py */\n" % source.name
    target.write_text(banner + "".join(output))
    return changed, len(clock_groups)


def stack_close(line, header, stack):
    depth = line.count("{") - (1 if header else 0) - line.count("}")
    while depth < 0 and stack:
        stack.pop()
        depth += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell"
    sram = kit / "sg13g2_sram"

    # The copy only tightens the kit: it adds a rule and lowers limits, and
    # never raises or removes one, so the kit's own decks still apply.
    out = arguments.out
    if out.exists():
        shutil.rmtree(out)
    (out / "lef").mkdir(parents=True)
    (out / "lib").mkdir()

    rules = write_tech_lef(cells / "lef" / "sg13g2_tech.lef", out / "lef" / "sg13g2_tech.lef")
    shutil.copy(cells / "lef" / "sg13g2_stdcell.lef", out / "lef")
    for macro in MACROS:
        shutil.copy(sram / "lef" / (macro + ".lef"), out / "lef")
    for name, (width, spacing) in rules.items():
        print("platform: %s on %s, width %.2f um, spacing %.2f um" % (TRUNK_RULE, name, 2 * width, 2 * spacing))

    for corner, (cell_suffix, macro_suffix) in CORNERS.items():
        views = [cells / "lib" / ("sg13g2_stdcell_%s.lib" % cell_suffix)]
        views += [sram / "lib" / ("%s_%s.lib" % (macro, macro_suffix)) for macro in MACROS]
        for view in views:
            changed, clocks = tighten_liberty(view, out / "lib" / view.name)
            print("platform: %s (%s), %d limits lowered, %d clock pins" % (view.name, corner, changed, clocks))


if __name__ == "__main__":
    main()
