#!/usr/bin/env python3
"""Split the power check's instance table by cell kind, by unit and by clock gate group.

Prints reStructuredText tables. Generated tables in runs/ name this script.
"""
import argparse
import collections
import re
import sys

CLOCK_NAMES = ("clkbuf_", "clkload", "clock_entry_", "clock_buffer_", "delaybuf_", "macro_clock_")


def kind(name, cell):
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "Fill, ties and diodes"
    if cell.startswith("RM_"):
        return "SRAM macros"
    if re.match(r"sg13g2_s?dfrbp", cell):
        return "Flip-flops"
    if "lgcp" in cell:
        return "Clock gates"
    if name.startswith(CLOCK_NAMES):
        return "Clock tree buffers"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "Repair buffers and inverters"
    return "Logic"


def unit(name, cell_kind):
    if cell_kind == "Clock tree buffers":
        match = re.search(r"(g_engine\[\d\]|g_mac\[\d\])", name)
        return match.group(1) + " gated tree" if match else "dsp_clk and apb_clk trees"
    if cell_kind in ("Repair buffers and inverters", "Logic", "Fill, ties and diodes"):
        return cell_kind.lower() + " (flat names, no unit)"
    if "." in name:
        head = name.split(".")[0]
        if head == "u_sched":
            parts = name.split(".")
            return "u_sched." + parts[1] if len(parts) > 2 and parts[1].startswith("u_") else "u_sched"
        return head
    return "top level"


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_split: {path} has no instance table header")
        total_column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_split: {path}:{number} unread line")
            rows.append((fields[0].replace("\\", ""), fields[1], float(fields[total_column])))
    if not rows:
        sys.exit(f"power_split: {path} is empty")
    return rows


def table(title, heading, counts, powers, total):
    width = max([len(heading)] + [len(k) for k in counts]) + 2
    lines = [title, "", "=" * width + " ======= ========= =======",
             f"{heading:<{width}} Count   Power mW  Share",
             "=" * width + " ======= ========= ======="]
    for key in sorted(powers, key=lambda k: -powers[k]):
        lines.append(f"{key:<{width}} {counts[key]:>7} {powers[key] * 1e3:>9.3f} {100 * powers[key] / total:>6.1f}%")
    lines.append(f"{'Total':<{width}} {sum(counts.values()):>7} {total * 1e3:>9.3f} {100.0:>6.1f}%")
    lines.append("=" * width + " ======= ========= =======")
    return "\n".join(lines) + "\n"


def read_columns(path, width):
    result = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width:
                sys.exit(f"power_split: {path}:{number} unread line")
            result[fields[0].replace("\\", "")] = fields[1:]
    return result


def budget(rows, group_of, counts, powers, parents_path, duty_path):
    # A flip-flop's power follows its clock edges (data switching is under a
    # milliwatt in all), so a group keeps the share of its 1.1 power that its
    # new gate passes of the edges its clock passed in 1.1. The leaf buffers of
    # the tree follow the same share, at their 1.1 power per flip-flop.
    parents = {gate: fields[0] for gate, fields in read_columns(parents_path, 2).items()}
    duty = {}
    for gate, (edges, dsp_cycles, apb_cycles) in read_columns(duty_path, 4).items():
        duty[gate] = (int(edges), int(dsp_cycles), int(apb_cycles))
    missing = [gate for gate in parents if gate not in duty]
    if missing:
        sys.exit(f"power_split: no duty for {missing[0]}")

    def rate(gate):
        edges, dsp_cycles, apb_cycles = duty[gate]
        root = gate
        while root in parents:
            root = parents[root]
        cycles = apb_cycles if root == "apb_clk" else dsp_cycles
        if cycles <= 0:
            sys.exit(f"power_split: no {root} cycles in the duty table")
        return edges / cycles

    leaves = sum(power for name, cell, power in rows if name.startswith("clkbuf_leaf_"))
    flops = sum(1 for name, cell, power in rows if kind(name, cell) == "Flip-flops")
    leaf_per_flop = leaves / flops
    gate_cost = sum(power for name, cell, power in rows if "lgcp" in cell) / max(1, sum(1 for _, cell, _ in rows if "lgcp" in cell))

    labels = {}
    for register, group in group_of.items():
        base = re.sub(r"(\[\d+\])?_reg$", "", register)
        labels.setdefault(group, collections.Counter())[base] += 1
    lines = ["Budget by register gate", "",
             "=================== ===== =================================== ======== ======== ======== =========",
             "Gate                Flops Registers                           1.1 mW   1.1 rate New rate Saving mW",
             "=================== ===== =================================== ======== ======== ======== ========="]
    total_saving = 0.0
    for group in sorted(counts, key=lambda g: -powers[g]):
        if group not in parents or group.endswith("u_clock_gate"):
            continue
        new_rate = rate(group)
        parent = parents[group]
        old_rate = rate(parent) if parent in duty else 1.0
        keep = new_rate / old_rate if old_rate > 0 else 0.0
        saving = (powers[group] + counts[group] * leaf_per_flop) * (1 - keep) - gate_cost
        total_saving += saving
        label = labels[group].most_common(1)[0][0]
        if len(label) > 35:
            label = "..." + label[-32:]
        lines.append(f"{group:<19} {counts[group]:>5} {label:<35} {powers[group] * 1e3:>8.3f} {old_rate:>8.3f} {new_rate:>8.3f} {saving * 1e3:>9.3f}")
    lines.append(f"{'Total':<19} {'':>5} {'':<35} {'':>8} {'':>8} {'':>8} {total_saving * 1e3:>9.3f}")
    lines.append("=================== ===== =================================== ======== ======== ======== =========")
    lines.append("")
    lines.append(f"Leaf buffer power per flip-flop in 1.1: {leaf_per_flop * 1e6:.2f} uW. Cost of a gate, from 1.1's gates: {gate_cost * 1e6:.2f} uW.")
    return "\n".join(lines) + "\n"


def group_split(rows, group_of):
    counts, powers = collections.Counter(), collections.Counter()
    for name, cell, power in rows:
        if kind(name, cell) == "Flip-flops":
            group = group_of.get(name, "ungated")
            counts[group] += 1
            powers[group] += power
    return counts, powers


def compare(title, heading, before, after):
    (before_counts, before_powers), (after_counts, after_powers) = before, after
    keys = set(before_powers) | set(after_powers)
    width = max([len(heading)] + [len(k) for k in keys]) + 2
    rule = "=" * width + " ======= ========= ======= ========= =========="
    lines = [title, "", rule, f"{heading:<{width}} Before  Before mW After   After mW  Change mW", rule]
    for key in sorted(keys, key=lambda k: -before_powers[k] - after_powers[k]):
        lines.append(f"{key:<{width}} {before_counts[key]:>7} {before_powers[key] * 1e3:>9.3f} {after_counts[key]:>7} "
                     f"{after_powers[key] * 1e3:>9.3f} {(after_powers[key] - before_powers[key]) * 1e3:>+10.3f}")
    before_total, after_total = sum(before_powers.values()), sum(after_powers.values())
    lines.append(f"{'Total':<{width}} {sum(before_counts.values()):>7} {before_total * 1e3:>9.3f} {sum(after_counts.values()):>7} "
                 f"{after_total * 1e3:>9.3f} {(after_total - before_total) * 1e3:>+10.3f}")
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instances.tsv of the power check")
    parser.add_argument("--groups", help="tab-separated register and group name, one register a line")
    parser.add_argument("--parents", help="tab-separated gate and the clock or gate that feeds it")
    parser.add_argument("--duty", help="tab-separated gate, edges passed, dsp_clk and apb_clk cycles")
    parser.add_argument("--before", help="instances.tsv of an earlier run, printed beside this one by cell kind and by gate group")
    arguments = parser.parse_args()

    rows = read(arguments.instances)
    total = sum(power for _, _, power in rows)
    kind_counts, kind_powers = collections.Counter(), collections.Counter()
    unit_counts, unit_powers = collections.Counter(), collections.Counter()
    for name, cell, power in rows:
        cell_kind = kind(name, cell)
        kind_counts[cell_kind] += 1
        kind_powers[cell_kind] += power
        key = unit(name, cell_kind)
        unit_counts[key] += 1
        unit_powers[key] += power
    print(table("By cell kind", "Cells", kind_counts, kind_powers, total))
    if arguments.before:
        before_counts, before_powers = collections.Counter(), collections.Counter()
        for name, cell, power in read(arguments.before):
            before_counts[kind(name, cell)] += 1
            before_powers[kind(name, cell)] += power
        print(compare("By cell kind, before and after", "Cells", (before_counts, before_powers), (kind_counts, kind_powers)))
    print(table("By unit", "Unit", unit_counts, unit_powers, total))

    if arguments.groups:
        group_of = {}
        with open(arguments.groups) as groups:
            for number, line in enumerate(groups, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"power_split: {arguments.groups}:{number} unread line")
                group_of[fields[0]] = fields[1]
        counts, powers = collections.Counter(), collections.Counter()
        found = set()
        for name, cell, power in rows:
            if kind(name, cell) != "Flip-flops":
                continue
            group = group_of.get(name, "ungated")
            found.add(name)
            counts[group] += 1
            powers[group] += power
        missing = set(group_of) - found
        if missing:
            sys.exit(f"power_split: {len(missing)} registers of the groups are not in the table, such as {sorted(missing)[0]}")
        flops = sum(powers.values())
        if arguments.before:
            print(compare("Flip-flops by clock gate group, before and after", "Group",
                          group_split(read(arguments.before), group_of), (counts, powers)))
        if arguments.parents and arguments.duty:
            print(budget(rows, group_of, counts, powers, arguments.parents, arguments.duty))
        else:
            print(table("Flip-flops by clock gate group", "Group", counts, powers, flops))


if __name__ == "__main__":
    main()
