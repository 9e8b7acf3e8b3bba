#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!*+^()']))")
OPERATOR = {"!": "~", "*": " & ", "+": " | ", "^": " ^ ", "(": "(", ")": ")"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind):
        found = self.children(kind)
        return found[0] if found else None


def parse(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')
    root = Group("root", [])
    stack = [root]
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"cannot read near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            if match.group(3) == "{":
                names = [name.strip().strip('"') for name in match.group(2).split(",") if name.strip()]
                group = Group(match.group(1), names)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(match.group(1), match.group(2).strip())
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip('"')
        else:
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces")
    if len(stack) != 1:
        raise LibertyError("unbalanced braces at the end")
    return root


def expression(text, cell):
    result = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{cell}: cannot translate function {text!r}")
        position = match.end()
        if match.group(1):
            result.append(match.group(1))
        elif match.group(2):
            result.append("1'b" + match.group(2))
        elif match.group(3) == "'":
            raise LibertyError(f"{cell}: postfix negation in {text!r}")
        else:
            result.append(OPERATOR[match.group(3)])
    return "".join(result) or "1'b0"


def statetable_latch(table, cell):
    inputs = table.names[0].split()
    state = table.names[1].split()
    if len(state) != 1:
        raise LibertyError(f"{cell}: statetable with {len(state)} internal nodes")
    enable_terms = []
    data_terms = []
    for row in table.attributes["table"].split(","):
        fields = row.replace("\\", " ").split(":")
        if len(fields) != 3:
            raise LibertyError(f"{cell}: statetable row {row!r}")
        values = fields[0].split()
        following = fields[2].strip()
        if following == "N":
            continue
        if following not in ("L", "H") or fields[1].strip() != "-" or len(values) != len(inputs):
            raise LibertyError(f"{cell}: statetable row {row!r}")
        literals = [name if value == "H" else f"~{name}" for name, value in zip(inputs, values) if value in "LH"]
        term = "(" + " & ".join(literals) + ")" if literals else "1'b1"
        enable_terms.append(term)
        if following == "H":
            data_terms.append(term)
    if not enable_terms:
        raise LibertyError(f"{cell}: statetable never changes its state")
    return state[0], " | ".join(enable_terms), " | ".join(data_terms) or "1'b0"


def model(cell):
    name = cell.names[0]
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") in ("input", "output", "inout")]
    if cell.children("bus") or cell.children("bundle"):
        raise LibertyError(f"{name}: buses are not supported")
    lines = [f"module {name} ({', '.join(pin.names[0] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.attributes['direction']} {pin.names[0]};")

    # state
    for kind in ("ff", "latch"):
        for group in cell.children(kind):
            state, inverse = group.names
            zero = "1'b0"
            clear = group.attributes.get("clear")
            preset = group.attributes.get("preset")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  wire {state}_clear = {expression(clear, name) if clear else zero};")
            lines.append(f"  wire {state}_preset = {expression(preset, name) if preset else zero};")
            if kind == "ff":
                lines.append(f"  wire {state}_clock = {expression(group.attributes['clocked_on'], name)};")
                lines.append(f"  wire {state}_next = {expression(group.attributes['next_state'], name)};")
                lines.append(f"  always @(posedge {state}_clock or posedge {state}_clear or posedge {state}_preset)")
                lines.append(f"    if ({state}_clear) {state} <= 1'b0;")
                lines.append(f"    else if ({state}_preset) {state} <= 1'b1;")
                lines.append(f"    else {state} <= {state}_next;")
            else:
                lines.append(f"  wire {state}_enable = {expression(group.attributes['enable'], name)};")
                lines.append(f"  wire {state}_data = {expression(group.attributes['data_in'], name)};")
                lines.append("  always_latch")
                lines.append(f"    if ({state}_clear) {state} = 1'b0;")
                lines.append(f"    else if ({state}_preset) {state} = 1'b1;")
                lines.append(f"    else if ({state}_enable) {state} = {state}_data;")
    for table in cell.children("statetable"):
        state, enable, data = statetable_latch(table, name)
        lines.append(f"  reg {state};")
        lines.append("  always_latch")
        lines.append(f"    if ({enable}) {state} = {data};")

    # outputs
    for pin in pins:
        if pin.attributes["direction"] == "input":
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if function is None:
            continue
        value = expression(function, name)
        three_state = pin.attributes.get("three_state")
        if three_state:
            value = f"({expression(three_state, name)}) ? 1'bz : {value}"
        lines.append(f"  assign {pin.names[0]} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()
    try:
        with open(arguments.liberty) as handle:
            library = parse(handle.read()).child("library")
        if library is None:
            raise LibertyError("no library group")
        cells = library.children("cell")
        if not cells:
            raise LibertyError("no cells")
        models = [model(cell) for cell in cells]
    except (LibertyError, KeyError, OSError) as error:
        sys.exit(f"liberty_cells: {error}")
    with open(arguments.output, "w") as handle:
        handle.write(f"// generated by scripts/liberty_cells.py from {arguments.liberty}\n")
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n\n".join(models) + "\n")
    print(f"liberty_cells: {len(models)} cells")


if __name__ == "__main__":
    main()
