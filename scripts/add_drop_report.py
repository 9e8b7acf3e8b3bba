#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.environ.get("MODEL_DIR", str(Path(__file__).resolve().parent.parent / "model")))

from admission import LATENCY, PLANS  # noqa: E402
from scenario import Runner, ScenarioError, parse  # noqa: E402

WINDOW = 360

LINES = [
    ("scenario", re.compile(r"scenario (\S+): (\d+) segments, (\d+) command groups, (\d+) outputs to check")),
    ("output", re.compile(r"record output (\d+) (\d+) (\d+) (-?\d+) (\d+) (-?\d+) (-?\d+) ([01])")),
    ("strobe", re.compile(r"record strobe (\d+) (\d+) (\d+)")),
    ("checked", re.compile(r"checked (\d+) outputs and (\d+) transfers")),
    ("figure", re.compile(r"FIGURE (\w+) (\S+)")),
    ("pass", re.compile(r"BENCH PASS")),
    ("fail", re.compile(r"BENCH FAIL \(\d+ errors\)")),
    ("error", re.compile(r"ERROR [\d.]+ ns: .*")),
    ("note", re.compile(r"note [\d.]+ ns: .*")),
    ("measured", re.compile(r"measured \d+ outputs in \d+ periods of \d+ clocks")),
    ("cycles", re.compile(r"(dsp|apb)_rst_n fell in transfer cycles [01]+ \(cycle 0 rightmost, the setup phase\)")),
    ("simulator", re.compile(r"- (S i m u l a t i o n   R e p o r t|Verilator: |\S+:\d+: Verilog \$finish).*")),
]


class ReportError(Exception):
    pass


def read_log(path):
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    run = {"scenario": None, "outputs": [], "strobes": [], "quoted": [], "errors": [], "verdicts": []}
    for number, text in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not text.strip():
            continue
        for kind, pattern in LINES:
            match = pattern.fullmatch(text)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
        if kind == "scenario":
            run["scenario"] = match.group(1)
            run["expected"] = int(match.group(4))
            run["quoted"].append(text)
        elif kind == "output":
            run["outputs"].append(tuple(int(value) for value in match.groups()))
        elif kind == "strobe":
            run["strobes"].append(tuple(int(value) for value in match.groups()))
        elif kind in ("checked", "figure", "pass", "fail"):
            run["quoted"].append(text)
            if kind in ("pass", "fail"):
                run["verdicts"].append(kind)
        elif kind == "error":
            run["errors"].append(text)
    if run["scenario"] is None:
        raise ReportError(f"{path}: no scenario line")
    if not run["verdicts"]:
        raise ReportError(f"{path}: the bench gave no verdict")
    return run


def carrier_name(carrier):
    return f"p{carrier.position} tag {carrier.tag} {PLANS[carrier.plan].name}"


def live_set(pool):
    return {position.number: position.carrier for position in pool.positions if position.carrier is not None}


def reference(scenario):
    path = Path(scenario + ".scn")
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    runner = Runner(parse(path.read_text()))
    pool = runner.pool
    strobes = []
    original = pool._strobe

    # record the live carriers on both sides of every accepted strobe
    def strobe(time):
        before = live_set(pool)
        original(time)
        strobes.append((time, before, live_set(pool)))

    pool._strobe = strobe
    report = runner.run()
    sample_at = {p.time: (p.segment, p.index) for p in runner.presentations}
    strobes = [(sample_at[time], before, after) for time, before, after in strobes]
    outputs = [(number, output) for number, segment in enumerate(report.segments) for output in segment]
    return strobes, outputs


def judge(view, path, window):
    run = read_log(path)
    lines = [f"{view} {Path(run['scenario']).name}: {path}"]
    problems = []
    for text in run["quoted"]:
        lines.append(f"  bench: {text}")
    for text in run["errors"][:5]:
        problems.append(f"bench error: {text}")
    if run["verdicts"] != ["pass"]:
        problems.append("the bench did not pass")

    strobes, model_outputs = reference(run["scenario"])
    records = run["outputs"]
    if len(records) != len(model_outputs) or len(records) != run["expected"]:
        problems.append(f"{len(records)} output records, the model delivers {len(model_outputs)} and the bench "
                        f"expected {run['expected']}")

    # each record is the model's output in the same place
    carrier_of = {}
    per_carrier = defaultdict(list)
    for record, (segment, output) in zip(records, model_outputs):
        record_segment, sample, edge, latency, tag, value_i, value_q, match = record
        if (record_segment, sample, tag) != (segment, output.sample, output.tag):
            problems.append(f"record of segment {record_segment} sample {sample} tag {tag} stands where the model "
                            f"has segment {segment} sample {output.sample} tag {output.tag}")
            break
        if latency != LATENCY:
            problems.append(f"output of segment {segment} sample {sample} (tag {tag}) came {latency} clocks after "
                            f"its capture, expected {LATENCY}")
        if not match or (value_i, value_q) != output.value:
            problems.append(f"output of segment {segment} sample {sample} (tag {tag}) is {value_i} {value_q}, "
                            f"the model gives {output.value[0]} {output.value[1]}")
        carrier_of[(segment, sample)] = (output.carrier, match and latency == LATENCY)
        per_carrier[output.carrier].append(latency)

    bench_strobes = {(segment, sample): edge for segment, sample, edge in run["strobes"]}
    started = {}
    switches = 0
    across = set()
    for (segment, sample), before, after in strobes:
        if (segment, sample) not in bench_strobes:
            problems.append(f"the bench printed no strobe record for segment {segment} sample {sample}")
        switched = before != after
        switches += switched
        for position, carrier in after.items():
            if before.get(position) is not carrier:
                started[carrier] = (segment, sample)

        # outputs of the carriers live on both sides, by reference sample
        staying = {carrier for position, carrier in before.items() if after.get(position) is carrier}
        counts = []
        for side in (range(sample - window, sample), range(sample, sample + window)):
            keys = [(number, output.sample) for number, output in model_outputs
                    if output.carrier in staying and number == segment and output.sample in side]
            exact = [key for key in keys if key in carrier_of and carrier_of[key][1]]
            if len(exact) != len(keys):
                problems.append(f"strobe at segment {segment} sample {sample}: {len(exact)} of {len(keys)} outputs "
                                f"of the staying carriers are bit-exact at {LATENCY} clocks")
            if switched:
                across.update(exact)
            counts.append(f"{len(exact)} of {len(keys)}")
        before_text = ", ".join(carrier_name(carrier) for _, carrier in sorted(before.items())) or "none"
        after_text = ", ".join(carrier_name(carrier) for _, carrier in sorted(after.items())) or "none"
        lines.append(f"  strobe segment {segment} sample {sample} edge {bench_strobes.get((segment, sample), '?')}: "
                     f"{'switch' if switched else 'no switch'}")
        lines.append(f"    live before: {before_text}")
        lines.append(f"    live after:  {after_text}")
        lines.append(f"    {len(staying)} staying, bit-exact at {LATENCY} clocks: {counts[0]} in the {window} samples "
                     f"before, {counts[1]} from the strobe sample on")
    for carrier, latencies in per_carrier.items():
        segment, sample = started.get(carrier, ("?", "?"))
        lines.append(f"  carrier {carrier_name(carrier)} from segment {segment} sample {sample}: "
                     f"{len(latencies)} outputs, latency min {min(latencies)} max {max(latencies)} clocks")

    latencies = [record[3] for record in records]
    summary = {
        "view": view,
        "scenario": Path(run["scenario"]).name,
        "strobes": len(strobes),
        "switches": switches,
        "outputs": len(records),
        "exact": sum(record[7] for record in records),
        "across": len(across),
        "latency": f"{min(latencies)}..{max(latencies)}" if latencies else "none",
        "result": "FAIL" if problems else "pass",
    }
    for problem in problems[:20]:
        lines.append(f"  FAIL {problem}")
    return lines, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window", type=int, default=WINDOW, help="raw samples on each side of a strobe")
    parser.add_argument("--out", type=Path, help="report file")
    parser.add_argument("runs", nargs="+", metavar="VIEW=LOG")
    arguments = parser.parse_args()

    lines = []
    summaries = []
    failed = 0
    for entry in arguments.runs:
        view, _, log = entry.partition("=")
        try:
            run_lines, summary = judge(view, Path(log), arguments.window)
        except (ReportError, ScenarioError) as error:
            run_lines = [f"{view} {log}", f"  FAIL {error}"]
            summary = {"view": view, "scenario": Path(log).stem, "result": "FAIL"}
        failed += summary["result"] != "pass"
        lines += run_lines + [""]
        summaries.append(summary)

    columns = ["view", "scenario", "strobes", "switches", "outputs", "exact", "across", "latency", "result"]
    lines.append("  ".join(f"{column:>16}" if index == 1 else f"{column:>8}" for index, column in enumerate(columns)))
    for summary in summaries:
        lines.append("  ".join(f"{str(summary.get(column, '-')):>16}" if index == 1 else f"{str(summary.get(column, '-')):>8}"
                               for index, column in enumerate(columns)))
    lines.append(f"add_drop_report: {'FAIL' if failed else 'pass'}, {len(summaries) - failed} of {len(summaries)} runs pass")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
