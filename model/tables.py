#!/usr/bin/env python3
import argparse
import itertools
import sys
from collections import defaultdict, deque
from functools import lru_cache
from pathlib import Path

import numpy as np

from admission import (ACCEPTED, CAPACITY, FIRST_SLOT, PERIOD, PLANS, RESULT_NAMES, SLOT_SPACING, WAIT_LIMIT,
                       Placement, admission_check, fifo_starts, output_samples, periodic_readies, ready_offset,
                       shadow_figure)
from ddc_model import Driver, Pool

OUTPUT = Path(__file__).resolve().parent.parent / "doc" / "scheduling_tables.rst"


def weight(placements):
    return sum(PLANS[p.plan].weight for p in placements)


def plans_text(plans):
    plans = sorted(plans)
    return " + ".join(PLANS[plan].name.split()[0] for plan in plans) + " MHz" if plans else "none"


def carrier_text(placement):
    return f"{placement.position}:{PLANS[placement.plan].name.split()[0]}/d{placement.dphase}r{placement.rphase}"


def set_text(placements):
    return " ".join(carrier_text(p) for p in sorted(placements)) or "empty"


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(str(h))] + [len(row[i]) for row in cells]) for i, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return "\n".join(lines)


def within_capacity_sets():
    sets = []
    for count in range(1, 5):
        for combo in itertools.combinations_with_replacement(range(4), count):
            if sum(PLANS[plan].weight for plan in combo) <= CAPACITY:
                sets.append(combo)
    return sets


def arm_in_order(order):
    armed = []
    for position, plan in order:
        check = admission_check(armed, position, plan)
        if check.code != ACCEPTED:
            return check, armed, (position, plan)
        armed.append(Placement(position, plan, check.dphase, check.rphase))
    return None, armed, None


# arming from an empty pool

def arming_study():
    rows = []
    refusals = []
    finals = set()
    for combo in within_capacity_sets():
        assignments = {frozenset(zip(positions, combo)) for positions in itertools.permutations(range(4), len(combo))}
        cases = accepted = 0
        codes = defaultdict(int)
        figures = []
        for assignment in sorted(assignments, key=sorted):
            for order in itertools.permutations(sorted(assignment)):
                cases += 1
                refusal, armed, refused = arm_in_order(order)
                if refusal is None:
                    accepted += 1
                    figures.append(shadow_figure(armed))
                    finals.add(frozenset(armed))
                else:
                    codes[refusal.code] += 1
                    refusals.append((order, armed, refused, refusal))
        refused_text = ", ".join(f"{count} {RESULT_NAMES[code]}" for code, count in sorted(codes.items())) or "none"
        spread = f"{min(figures)} to {max(figures)}" if figures else "-"
        rows.append((plans_text(combo), sum(PLANS[p].weight for p in combo), cases, accepted, refused_text, spread))
    return rows, refusals, finals


def refusal_rows(refusals):
    groups = defaultdict(list)
    for order, armed, refused, refusal in refusals:
        parities = tuple(position & 1 for position, _ in order)
        key = (tuple(plan for _, plan in order), parities, RESULT_NAMES[refusal.code])
        groups[key].append((order, armed, refused))
    rows = []
    for (plans, parities, code), cases in sorted(groups.items()):
        order, armed, refused = cases[0]
        sequence = ", ".join(f"{PLANS[plan].name.split()[0]}@{position}" for position, plan in order)
        rows.append((sequence, len(cases), set_text(armed), f"{PLANS[refused[1]].name} at {refused[0]}", code))
    return rows


# add, drop and replacement at every strobe offset

@lru_cache(maxsize=None)
def output_times(plan, dphase, rphase, periods=4):
    pattern = [k for k, _ in output_samples(plan, dphase, rphase)]
    return np.array([k + PERIOD * period for period in range(periods) for k in pattern])


def grid_slots(times):
    return np.maximum(FIRST_SLOT, FIRST_SLOT + -(-(times - FIRST_SLOT) // SLOT_SPACING) * SLOT_SPACING)


def arrivals(placements):
    samples = [output_times(p.plan, p.dphase, p.rphase) for p in placements]
    readies = [2 * s + ready_offset(p.position) for s, p in zip(samples, placements)]
    if not samples:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    return np.concatenate(samples), np.concatenate(readies)


# Row o starts from an empty queue at raw sample o, which reaches the steady state within one period,
# switches at sample PERIOD + o and stops two periods later. Entries outside a row's window get ready
# times past every real one, so the start recurrence leaves the real entries untouched.
def offset_schedules(continuing, ended, started, settle):
    groups = [arrivals(continuing), arrivals(ended), arrivals(started)]
    samples = np.concatenate([group[0] for group in groups])
    readies = np.concatenate([group[1] for group in groups])
    kind = np.concatenate([np.full(len(group[0]), number) for number, group in enumerate(groups)])
    offsets = np.arange(PERIOD)[:, None]
    strobe = PERIOD + offsets
    first, stop = offsets, strobe + 2 * PERIOD
    inside = (samples >= first) & (samples < stop)
    old = inside & ((kind == 0) | ((kind == 1) & (samples < strobe)))
    new = inside & (kind == 2) & (samples >= strobe)
    idle = np.full(PERIOD, -1)

    if settle and started:
        old_samples, old_starts, old_valid = schedule_rows(samples, readies, old)
        for row in range(PERIOD):
            used = set(old_starts[row][old_valid[row]].tolist())
            slot = int(grid_slots(np.array([2 * (PERIOD + row) + 6]))[0])
            while slot in used:
                slot += SLOT_SPACING
            idle[row] = slot
        new &= readies > idle[:, None]
    return schedule_rows(samples, readies, old | new) + (idle - 2 * strobe[:, 0],)


# each start is the later of its own first slot and three clocks after the previous start
def schedule_rows(samples, readies, valid):
    never = readies.max(initial=0) + 10 * SLOT_SPACING * (len(readies) + 1)
    keyed = np.where(valid, readies, never + np.arange(len(readies)))
    order = np.argsort(keyed, axis=1, kind="stable")
    sorted_readies = np.take_along_axis(keyed, order, axis=1)
    spacing = SLOT_SPACING * np.arange(len(readies))
    starts = np.maximum.accumulate(grid_slots(sorted_readies) - spacing, axis=1) + spacing
    return samples[order], starts, np.take_along_axis(valid, order, axis=1)


def transition_study(finals):
    cache = {}
    groups = {}
    refused = defaultdict(int)

    def canonical(placements):
        return tuple(sorted((p.parity, p.plan, p.dphase, p.rphase) for p in placements))

    def measure(continuing, ended, started):
        key = (canonical(continuing), canonical(ended), canonical(started))
        if key not in cache:
            results = []
            for settle in (True, False):
                samples, starts, valid, settling = offset_schedules(continuing, ended, started, settle)
                waits = np.where(valid, starts - (2 * samples + 6), -1)
                results += [int(waits.max()), int(np.count_nonzero(waits > WAIT_LIMIT))]
                if settle:
                    results.append(int(settling.max()) if started else 0)
            cache[key] = (results[0], results[1], results[2], results[3], results[4])
        return cache[key]

    def record(kind, before, after, result):
        key = (kind, tuple(sorted(p.plan for p in before)), tuple(sorted(p.plan for p in after)))
        entry = groups.setdefault(key, [0, 0, 0, 0, 0, 0])
        entry[0] += PERIOD
        entry[1] = max(entry[1], result[0])
        entry[2] += result[1]
        entry[3] = max(entry[3], result[2])
        entry[4] = max(entry[4], result[3])
        entry[5] += result[4]

    for final in sorted(finals, key=sorted):
        live = sorted(final)
        used = {p.position for p in live}
        for position in range(4):
            if position not in used:
                for plan in PLANS:
                    if weight(live) + PLANS[plan].weight > CAPACITY:
                        continue
                    check = admission_check(live, position, plan)
                    if check.code != ACCEPTED:
                        refused[("add", RESULT_NAMES[check.code])] += 1
                        continue
                    new = Placement(position, plan, check.dphase, check.rphase)
                    record("add", live, live + [new], measure(live, [], [new]))
        for old in live:
            rest = [p for p in live if p != old]
            record("drop", live, rest, measure(rest, [old], []))
            for plan in PLANS:
                if weight(rest) + PLANS[plan].weight > CAPACITY:
                    continue
                check = admission_check(rest, old.position, plan)
                if check.code != ACCEPTED:
                    refused[("replace", RESULT_NAMES[check.code])] += 1
                    continue
                new = Placement(old.position, plan, check.dphase, check.rphase)
                record("replace", live, rest + [new], measure(rest, [old], [new]))

    rows = []
    for (kind, before, after), entry in sorted(groups.items()):
        cases, worst, late, settle, worst_plain, late_plain = entry
        rows.append((kind, plans_text(before), plans_text(after), cases, worst, late, settle or "-", worst_plain,
                     late_plain))
    return rows, refused


# switches driven through the register model

def driver(settle=True, drop_late=True):
    run = Driver(Pool(check_clocks=1, settle=settle, drop_late=drop_late))
    for profile in range(4):
        run.load_profile(profile, [0] * 64)
    return run


# slot by slot, without deadline drops; a position whose placement changes at a strobe gets a new carrier
def run_switches(initial, switches, stop, settle):
    instances = []
    live = {p.position: (p, 0) for p in initial}
    for strobe, after in switches:
        following = {p.position: p for p in after}
        for position in sorted(live):
            placement, first = live[position]
            if following.get(position) != placement:
                instances.append((placement, first, strobe))
                del live[position]
        for position, placement in following.items():
            live.setdefault(position, (placement, strobe))
    instances += [(placement, first, stop) for placement, first in live.values()]

    arrivals = []
    new_at = defaultdict(set)
    for number, (placement, first, last) in enumerate(instances):
        if first:
            new_at[first].add(number)
        offset = ready_offset(placement.position)
        periods = stop // PERIOD + 1
        for sample in output_times(placement.plan, placement.dphase, placement.rphase, periods).tolist():
            if first <= sample < last:
                arrivals.append((2 * sample + offset, sample, number))
    arrivals.sort()

    results = []
    queue = deque()
    withheld = set()
    settle_from = None
    strobes = sorted(new_at)
    index = 0
    slot = FIRST_SLOT
    while index < len(arrivals) or queue:
        while strobes and 2 * strobes[0] <= slot:
            strobe = strobes.pop(0)
            if settle:
                withheld |= new_at[strobe]
                settle_from = max(settle_from or 0, 2 * strobe + 6)
        while index < len(arrivals) and arrivals[index][0] <= slot:
            if arrivals[index][2] not in withheld:
                queue.append(arrivals[index])
            index += 1
        if queue:
            _, sample, _ = queue.popleft()
            results.append((sample, slot - (2 * sample + 6)))
        elif withheld and slot >= settle_from:
            withheld.clear()
            settle_from = None
        slot += SLOT_SPACING
    return results


def alternation(x_first, y_first, cycles):
    live = []
    for position, plan in x_first:
        check = admission_check(live, position, plan)
        live.append(Placement(position, plan, check.dphase, check.rphase))
    sets = [live]
    for cycle in range(2 * cycles):
        order = y_first if cycle % 2 == 0 else x_first
        armed = []
        for position, plan in order:
            done = {p.position for p in armed}
            others = [p for p in live if p.position != position and p.position not in done] + armed
            check = admission_check(others, position, plan)
            assert check.code == ACCEPTED
            armed.append(Placement(position, plan, check.dphase, check.rphase))
        live = armed
        sets.append(live)
    return sets


X_ORDER = ((2, 2), (0, 0))
Y_ORDER = ((0, 1), (2, 1))


def backlog_study(cycles=6):
    sets = alternation(X_ORDER, Y_ORDER, cycles)

    def switches(x_offset, y_offset, spacing):
        plan = []
        for number, live in enumerate(sets[1:]):
            offset = y_offset if number % 2 == 0 else x_offset
            plan.append(((2 + spacing * number) * PERIOD + offset, live))
        return plan

    def rows_for(x_offset, y_offset):
        rows = []
        plan = switches(x_offset, y_offset, 3)
        stop = plan[-1][0] + 3 * PERIOD
        plain = run_switches(sets[0], plan, stop, settle=False)
        settled = run_switches(sets[0], plan, stop, settle=True)
        for number, (strobe, live) in enumerate(plan):
            end = plan[number + 1][0] if number + 1 < len(plan) else stop
            row = [number + 1, "X to Y" if number % 2 == 0 else "Y to X", strobe, strobe % PERIOD]
            for results in (plain, settled):
                waits = [wait for sample, wait in results if strobe <= sample < end]
                row += [max(waits), sum(wait > WAIT_LIMIT for wait in waits)]
            rows.append(row)
        return rows

    sweep = {False: [0, 0, 0], True: [0, 0, 0]}
    worst_pair = None
    for y_offset in range(PERIOD):
        for x_offset in range(PERIOD):
            plan = switches(x_offset, y_offset, 1)
            stop = plan[-1][0] + 2 * PERIOD
            for settle in (False, True):
                results = run_switches(sets[0], plan, stop, settle)
                worst = max(wait for _, wait in results)
                entry = sweep[settle]
                if not settle and worst > entry[0]:
                    worst_pair = (x_offset, y_offset)
                entry[0] = max(entry[0], worst)
                entry[1] += worst > WAIT_LIMIT
                entry[2] += sum(wait > WAIT_LIMIT for _, wait in results)
    return rows_for(2, 0), rows_for(*worst_pair), worst_pair, sweep, sets


def live_placements(pool):
    return [p.carrier.placement() for p in pool.positions if p.carrier]


def double_replacement_study():
    orders = []
    for order in (((0, 1), (2, 1)), ((2, 1), (0, 1))):
        harness = driver()
        for position, plan in ((0, 2), (2, 0)):
            harness.arm(position, plan)
        harness.wait_primed()
        harness.run_to(PERIOD, frame=True)
        codes = [RESULT_NAMES[harness.arm(position, plan)] for position, plan in order]
        orders.append((", ".join(f"15 MHz at {position}" for position, _ in order), ", ".join(codes)))

    rows = []
    for offset in range(PERIOD):
        harness = driver()
        for position, plan in ((0, 2), (2, 0)):
            harness.arm(position, plan)
        harness.wait_primed()
        harness.run_to(PERIOD, frame=True)
        before = live_placements(harness.pool)
        for position, plan in ((2, 1), (0, 1)):
            assert harness.arm(position, plan) == ACCEPTED
        harness.wait_primed()
        strobe = 4 * PERIOD + offset
        harness.run_to(strobe, frame=True)
        harness.run_to(strobe + 3 * PERIOD)
        waits = harness.waits(2 * PERIOD, strobe + 3 * PERIOD)
        over = sum(wait > WAIT_LIMIT for wait in waits)
        rows.append((offset, max(waits), over, max(harness.weights), int(harness.pool.late)))
    after = live_placements(harness.pool)

    # the set left if position 0 switched alone
    mixed = [p for p in after if p.position == 0] + [p for p in before if p.position == 2]
    growth = []
    for periods in (2, 4, 8):
        readies = periodic_readies(mixed, periods)
        starts = fifo_starts([ready for ready, _ in readies])
        growth.append(max(start - (2 * sample + 6) for (_, sample), start in zip(readies, starts)))
    return orders, merge_offsets(rows), set_text(before), set_text(after), (set_text(mixed), weight(mixed), growth)


def merge_offsets(rows):
    merged = []
    for offset, *values in rows:
        if merged and merged[-1][2] == values and merged[-1][1] == offset - 1:
            merged[-1][1] = offset
        else:
            merged.append([offset, offset, values])
    return [(f"{first} to {last}" if first != last else str(first), *values) for first, last, values in merged]


# refused adds after drops

def refusal_search(depth):
    found = {}
    frontier = [(frozenset(), ())]
    seen = {frozenset()}
    for level in range(depth):
        following = []
        for state, history in frontier:
            live = sorted(state)
            used = {p.position for p in live}
            for position in range(4):
                if position in used:
                    old = next(p for p in live if p.position == position)
                    step = state - {old}
                    if step not in seen:
                        seen.add(step)
                        following.append((step, history + (f"drop {position}",)))
                    continue
                for plan in PLANS:
                    if weight(live) + PLANS[plan].weight > CAPACITY:
                        continue
                    check = admission_check(live, position, plan)
                    name = f"add {PLANS[plan].name.split()[0]}@{position}"
                    if check.code != ACCEPTED:
                        if any(step.startswith("drop") for step in history):
                            key = (RESULT_NAMES[check.code], tuple(sorted((p.parity, p.plan, p.dphase) for p in live)),
                                   plan, position & 1)
                            found.setdefault(key, (history + (name,), live))
                        continue
                    step = state | {Placement(position, plan, check.dphase, check.rphase)}
                    if step not in seen:
                        seen.add(step)
                        following.append((step, history + (name,)))
        frontier = following
    rows = []
    for (code, _, plan, _), (history, live) in sorted(found.items(), key=lambda item: (len(item[1][0]), item[0])):
        rows.append((len(history) - 1, ", ".join(history[:-1]), set_text(live), history[-1][4:], code))
    return rows


def blocked_after_drop(finals, plans=(2, 2, 3), added=1):
    placements = [sorted(final) for final in finals if sorted(p.plan for p in final) == list(plans)]
    blocked = 0
    for live in placements:
        for old in live:
            rest = [p for p in live if p != old]
            if weight(rest) + PLANS[added].weight > CAPACITY:
                continue
            free = [q for q in range(4) if q not in {p.position for p in rest}]
            if all(admission_check(rest, q, added).code != ACCEPTED for q in free):
                blocked += 1
                break
    return len(placements), blocked


def periodicity(finals):
    return [final for final in finals
            if len({shadow_figure(list(final), periods) for periods in (2, 3, 4)}) != 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--depth", type=int, default=5, help="longest add and drop sequence searched")
    options = parser.parse_args()

    arming_rows, refusals, finals = arming_study()
    aperiodic = periodicity(finals)
    counterexamples = refusal_rows(refusals)
    transition_rows, transition_refusals = transition_study(finals)
    backlog_rows, growth_rows, growth_pair, sweep, alternation_sets = backlog_study()
    orders, replacement_rows, before, after, (mixed, mixed_weight, mixed_waits) = double_replacement_study()
    fragment_rows = refusal_search(options.depth)
    placements, blocked = blocked_after_drop(finals)
    cases = sum(row[2] for row in arming_rows)
    largest_settling = max(row[6] for row in transition_rows if row[6] != "-")
    refused_changes = ", ".join(f"{count} {kind}s refused with {code}"
                                for (kind, code), count in sorted(transition_refusals.items()))
    backlog_headers = ("Switch", "Change", "Strobe", "Offset", "Plain wait", "Plain late", "Wait", "Late")
    same_phases = "equal" if alternation_sets[2] == alternation_sets[0] else "differ from"
    grows = backlog_rows[-1][4] > backlog_rows[1][4]

    sections = [
        ".. generated by model/tables.py, do not edit",
        "Scheduling tables\n=================",
        "These tables come from the reference model of the admission check, the scheduler and the settling "
        "rule. A live carrier is written as position:plan/dD rR, with its decimation phase D and resampler "
        "phase R, and a carrier to be armed as plan@position, with the plan in MHz. A wait is start - (c0 + 6) "
        f"in clocks, and an output whose wait exceeds {WAIT_LIMIT} is late.",

        "Arming from an empty pool\n-------------------------",
        "Every set within capacity is armed from an empty pool, one carrier at a time, on every assignment "
        f"to positions 0 to 3 and in every order ({cases} arming orders). The figure is the admission "
        "figure of the complete set.",
        table(("Set", "Weight", "Orders", "Accepted", "Refused", "Figure"), arming_rows),
        f"{len(refusals)} of the {cases} orders are refused, so a set within capacity is not accepted in "
        "every order of arming. The refusals come from the phase search, which gives the first carriers "
        "decimation phases of both parities and so blocks a later 20 MHz or 15 MHz carrier (PHASE), or "
        "leaves a later carrier no phase within the wait limit (WAIT). Each row gives the first order "
        "found for one sequence of plans and position parities, the carriers live when the refused "
        "carrier is armed, and the result.",
        table(("Arming order", "Orders", "Live at refusal", "Refused add", "Result"), counterexamples),
        f"For every one of the {len(finals)} accepted sets, the largest wait of the third and fourth periods "
        "from an empty queue equals that of the second period"
        + (f", except for {len(aperiodic)} sets." if aperiodic else "."),

        "Add, drop and replacement\n-------------------------",
        f"Every add, drop and replacement of one carrier that the check accepts, from each of the "
        f"{len(finals)} sets above, is switched at every strobe offset (0 to {PERIOD - 1}). Each run starts "
        "from an empty queue one period before the strobe and ends two periods after it. Settling is the "
        "number of clocks from the strobe sample's c0 to the idle slot that ends it, and the largest is "
        f"{largest_settling} clocks. The plain columns repeat the runs with a first-in, first-out queue "
        "that has no settling rule and no drops.",
        table(("Change", "Before", "After", "Runs", "Worst wait", "Late", "Settling", "Plain wait", "Plain late"),
              transition_rows),
        f"From the same sets, {refused_changes}.",

        "Backlog case\n------------",
        f"Positions 0 and 2 alternate between set X ({set_text(alternation_sets[0])}) and set Y "
        f"({set_text(alternation_sets[1])}). Y is armed at position 0 first and X at position 2 first, because "
        f"the other order exceeds capacity in the first check. The phases chosen on the way back {same_phases} "
        "those of the first X. Each row covers the outputs whose reference sample lies between its strobe and "
        "the next. With X to Y at offset 0 and Y to X at offset 2 the plain queue "
        + ("grows." if grows else "does not grow."),
        table(backlog_headers, backlog_rows),
        f"Every pair of offsets was then tried, with a switch every period over {len(backlog_rows)} switches. "
        f"The plain queue reaches a wait of {sweep[False][0]} and is late in {sweep[False][1]} of the "
        f"{PERIOD * PERIOD} pairs. With the settling rule the worst wait is {sweep[True][0]} and "
        f"{sweep[True][1]} pairs are late. The first worst pair, X to Y at offset {growth_pair[1]} and Y to X "
        f"at offset {growth_pair[0]}, is repeated below with three periods between switches.",
        table(backlog_headers, growth_rows),

        "Two replacements at one strobe\n------------------------------",
        f"Position 0 goes from 10 MHz to 15 MHz and position 2 from 20 MHz to 15 MHz, from {before} to "
        f"{after}. The first check sees the other position's live carrier, so the order of arming decides "
        "its result.",
        table(("Arming order", "Results"), orders),
        "Armed in the accepted order, both positions switch together at every strobe offset. The live "
        "weight is the largest sum of weights of the live carriers at any sample, and LATE is the sticky "
        "error after the run.",
        table(("Offsets", "Worst wait", "Late", "Live weight", "LATE"), replacement_rows),
        f"Had position 0 switched alone, the live set would be {mixed} of weight {mixed_weight}, whose "
        f"largest wait from an empty queue is {mixed_waits[0]}, {mixed_waits[1]} and {mixed_waits[2]} clocks "
        "after 2, 4 and 8 periods.",

        "Refused adds after drops\n------------------------",
        f"Sequences of at most {options.depth - 1} adds and drops from an empty pool, each switched on its "
        "own, that contain a drop and are followed by a refused add within capacity. One shortest sequence "
        "is given for every distinct refusal, told apart by the result, the live plans with their decimation "
        "phases and parities, and the added plan and its parity.",
        table(("Steps", "Sequence", "Live", "Refused add", "Result"), fragment_rows),
        f"Of the {placements} placements of 10 + 10 + 5 MHz reached from an empty pool, {blocked} have a drop "
        "after which a 15 MHz add is refused at every free position.",
    ]
    options.output.write_text("\n\n".join(sections) + "\n")
    print(f"wrote {options.output}")
    print(f"arming: {len(refusals)} of {cases} orders refused, {len(aperiodic)} sets not periodic after one period")
    print(f"changes: worst wait {max(row[4] for row in transition_rows)}, "
          f"{sum(row[5] for row in transition_rows)} late, largest settling {largest_settling} clocks")
    print(f"backlog: plain worst wait {sweep[False][0]} ({sweep[False][1]} late pairs), "
          f"settled worst wait {sweep[True][0]} ({sweep[True][1]} late pairs)")
    print(f"refusals after drops: {len(fragment_rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
