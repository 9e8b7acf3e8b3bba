#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HELPER = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*set_(input|output)_delay\s+)\{\*\}\$(\w+)((?:\s+-\w+)*?)\s+-(max|min)((?:\s+-\w+)*)\s+"
                   r"(\[expr \{[^{}\[\]]*\}\]|[-+0-9.eE]+)(\s+.*)$")
DERATE = re.compile(r"^\s*set_timing_derate\b")
DRIVER = re.compile(r"^(\s*set_driving_cell\b.*)\[all_inputs\](\s*)$")
TREE = "[info exists ::clock_tree_built] && $::clock_tree_built"
CORNERS = ("slow", "fast")


def fail(message):
    sys.exit("views_sdc: %s" % message)


def pairs(values, what):
    found = {}
    for value in values:
        corner, _, path = value.partition("=")
        if corner not in CORNERS or not path:
            fail("%s %s is not CORNER=FILE" % (what, value))
        found[corner] = Path(path)
    if sorted(found) != sorted(CORNERS):
        fail("%s needs one file for each of %s" % (what, ", ".join(CORNERS)))
    return found


def read_references(path):
    pins = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) \{?([^{}]+?)\}?", line.strip())
        if not match:
            fail("%s: cannot read '%s'" % (path, line))
        pins[match.group(1)] = match.group(2)
    return pins


def read_arrivals(path, wanted):
    found = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"\{?([^{}]+?)\}? (\S+) (\S+)", line.strip())
        if match and match.group(1) in wanted:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail("%s has no clock arrival for %s" % (path, ", ".join(missing)))
    return found


def offset(value, sign, variable):
    inner = re.fullmatch(r"\[expr \{(.*)\}\]", value)
    text = inner.group(1) if inner else value
    return "[expr {%s %s $%s}]" % (text, sign, variable)


def corner_block(name, top, clocks, references, arrivals):
    lines = [
        "# Each port budget counts from the clock at one register clock pin,",
        "# the one nearest the mean clock arrival of its domain at the corner",
        "# being timed, as sign-off resolves it. The pin differs by corner, so",
        "# corner must be set to slow or fast before this file is read.",
        "if {![info exists ::corner] || $::corner ni {%s}} {" % " ".join(CORNERS),
        '    error "%s: set corner to slow or fast before reading it"' % name,
        "}",
    ]
    for index, corner in enumerate(CORNERS):
        lines.append('%s {$::corner eq "%s"} {' % ("if" if index == 0 else "} elseif", corner))
        for variable, clock in clocks:
            pin = references[corner][clock]
            lines.append("    set %s [list -clock %s -reference_pin [get_pins -quiet {%s}]]" % (variable, clock, pin))
            if arrivals:
                late, early = arrivals[corner][pin]
                lines.append("    set %s_arrival {%.4f %.4f}" % (variable, late, early))
    lines.append("}")

    lines += ["", "# netlist or timing model"]
    found = " + ".join("[llength [lindex $%s end]]" % variable for variable, _ in clocks)
    lines.append("set reference_pins [expr {%s}]" % found)
    lines.append("set with_netlist [expr {$reference_pins == %d}]" % len(clocks))
    if not arrivals:
        lines += [
            "if {!$with_netlist} {",
            '    error "%s: the netlist with every reference pin is not loaded, and the timing models describe the functional mode only"' % name,
            "}",
        ]
        return lines
    lines += [
        "set with_model [expr {$reference_pins == 0 && [llength [get_lib_cells -quiet */%s]] > 0}]" % top,
        "if {!$with_netlist && !$with_model} {",
        '    error "%s: neither the netlist with every reference pin nor the timing model of %s is loaded"' % (name, top),
        "}",
    ]
    for variable, _ in clocks:
        lines.append("set %s_late 0.0" % variable)
        lines.append("set %s_early 0.0" % variable)
    lines += [
        "",
        "# The timing model hides the reference pins. With it each budget counts",
        "# from the clock port, moved by the pin's clock arrival inside the block",
        "# (late for -max, early for -min).",
        "if {$with_model} {",
    ]
    for variable, clock in clocks:
        lines.append("    set %s {-clock %s}" % (variable, clock))
        lines.append("    lassign $%s_arrival %s_late %s_early" % (variable, variable, variable))
    lines.append("}")
    return lines


def generate(source, mode, top, name, references, arrivals, database):
    text = source.read_text().splitlines()
    clocks = []
    for line in text:
        match = REFERENCE.match(line)
        if match:
            clocks.append((match.group(1), match.group(2)))
    if not clocks:
        fail("%s has no at_mean_arrival" % source)
    for corner in CORNERS:
        for _, clock in clocks:
            if clock not in references[corner]:
                fail("no %s reference pin for %s at the %s corner" % (mode, clock, corner))
    variables = {variable for variable, _ in clocks}

    out = [
        "# Generated by flow/views_sdc.py from %s and the reference pins found" % source,
        "# on %s. Edit the source and run make views." % database,
        "",
    ]
    derates = [index for index, line in enumerate(text) if DERATE.match(line)]
    if arrivals and not derates:
        fail("%s has no set_timing_derate" % source)
    helpers = trees = delays = drivers = skip = 0
    for index, line in enumerate(text):
        if arrivals and derates and index == derates[-1] + 1:
            out += [
                "# The timing model's delays carry the cell derates already.",
                "if {$with_model} {",
                "    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */%s]" % top,
                "    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */%s]" % top,
                "}",
            ]
        if HELPER.match(line):
            helpers += 1
            out += corner_block(name, top, clocks, references, arrivals)
            continue
        if REFERENCE.match(line):
            continue
        if TREE in line:
            trees += 1
            skip = 2
            out.append(line[:len(line) - len(line.lstrip())] + "set_propagated_clock [all_clocks]")
            continue
        if skip:
            skip -= 1
            if skip == 1 and line.strip() != "set_propagated_clock [all_clocks]" or skip == 0 and line.strip() != "}":
                fail("%s: the propagated clock condition holds more than set_propagated_clock" % source)
            continue
        match = DRIVER.match(line)
        if match and arrivals:
            drivers += 1
            out += [
                "# The model's input arcs already hold this driver, and its clock",
                "# ports were left undriven, as the chip drives them through its tree.",
                "if {$with_netlist} {",
                "    " + line.strip(),
                "}",
            ]
            continue
        match = DELAY.match(line)
        if match and match.group(3) in variables and not arrivals:
            delays += 1
        elif match and match.group(3) in variables:
            head, direction, variable, before, side, after, value, objects = match.groups()
            sign = "+" if direction == "input" else "-"
            limit = "late" if side == "max" else "early"
            line = "%s{*}$%s%s -%s%s %s%s" % (head, variable, before, side, after,
                                              offset(value, sign, "%s_%s" % (variable, limit)), objects)
            delays += 1
        elif any(re.search(r"\$%s\b" % variable, line) for variable in variables):
            fail("%s: a use of a reference that is not a -max or -min port delay: %s" % (source, line.strip()))
        if "at_mean_arrival" in line or "mean_clock_arrival" in line:
            fail("%s: cannot resolve %s" % (source, line.strip()))
        out.append(line)
    if helpers != 1:
        fail("%s sources /opt/signoff/sdc.tcl %d times, expected once" % (source, helpers))
    if trees != 1:
        fail("%s has %d propagated clock conditions, expected 1" % (source, trees))
    if arrivals and drivers != 1:
        fail("%s has %d set_driving_cell lines on [all_inputs], expected 1" % (source, drivers))
    return "\n".join(out) + "\n", clocks, delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, type=Path)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--arrival", nargs="+")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    references = {corner: read_references(path) for corner, path in pairs(args.reference, "--reference").items()}
    arrivals = None
    if args.arrival:
        arrivals = {}
        for corner, path in pairs(args.arrival, "--arrival").items():
            arrivals[corner] = read_arrivals(path, references[corner].values())

    text, clocks, delays = generate(args.sdc, args.mode, args.top, args.out.name, references, arrivals, args.database)
    partial = args.out.with_name("partial_" + args.out.name)
    partial.write_text(text)
    partial.replace(args.out)
    for corner in CORNERS:
        print("views_sdc: %s, %s corner: %s" % (args.out, corner,
              ", ".join("%s at %s" % (clock, references[corner][clock]) for _, clock in clocks)))
    print("views_sdc: %s, %d port delays, timing model budgets %s" % (args.out, delays, "included" if arrivals else "left out"))


if __name__ == "__main__":
    main()
