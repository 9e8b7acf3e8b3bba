import math
from collections import deque
from dataclasses import dataclass, field

from ddc_model import CHECK_CLOCKS, Pool

APB_PERIOD = 20.0 / 7.234
POLL_LIMIT = 4000
GROUP_START_LIMIT = 6
RELEASE_TO_FIRST_SAMPLE = 24

ARGUMENTS = {"seed": (1,), "level": (1,), "frame": (1,), "frames": (3,), "at": (1,), "write": (2,),
             "write_err": (2,), "write_any": (2,), "write_notready": (2,), "read": (2, 3), "read_err": (1,),
             "read_notready": (1,), "read_either": (4,), "poll": (3,), "coefs": (2,), "gap": (1,),
             "double": (1,), "dsp_reset": (2,), "apb_reset": (2,), "measure": (2,), "idle_noise": (0,),
             "end": (1,)}
WRITES = ("write", "write_err", "write_any", "write_notready")
UNCHECKED = ("write_any",)


class ScenarioError(Exception):
    pass


# APB crossing and reset timing in dsp_clk clocks, which the specification bounds but does not fix
@dataclass(frozen=True)
class Timing:
    effect: int = 9
    complete: int = 20
    refused: int = 6
    ready: int = 8
    check: int = CHECK_CLOCKS


NOMINAL = Timing()
CORNERS = (Timing(effect=6, complete=15, refused=4, ready=5), Timing(effect=14, complete=26, refused=8, ready=12))


@dataclass
class Command:
    line: int
    kind: str
    address: int = 0
    data: object = 0
    mask: int = 0xFFFFFFFF


@dataclass
class Segment:
    frames: set = field(default_factory=set)
    gaps: set = field(default_factory=set)
    doubles: set = field(default_factory=set)
    groups: list = field(default_factory=list)
    last: int = None
    reset_cycles: int = None


@dataclass
class Scenario:
    seed: int
    level: int
    segments: list
    resets: list


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def coefficient_words(seed):
    state = seed
    words = []
    for _ in range(64):
        state = xorshift32(state)
        words.append((signed16(state & 0xFFFF) >> 2) & 0xFFFF)
    return words


def parse(text):
    seed = None
    level = 0
    segments = [Segment()]
    segment = segments[0]
    resets = []
    anchor = (0, 0)
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        name = words[0]
        if name not in ARGUMENTS:
            raise ScenarioError(f"line {number}: unknown command {name}")
        if seed is None and name != "seed":
            raise ScenarioError(f"line {number}: seed must come first")
        if segment is None:
            raise ScenarioError(f"line {number}: command after end")
        if name == "at" and words[1:] == ["reset"]:
            if not resets:
                raise ScenarioError(f"line {number}: at reset before any reset")
            anchor = ("reset", len(resets))
            continue
        if len(words) - 1 not in ARGUMENTS[name]:
            raise ScenarioError(f"line {number}: {name} takes {' or '.join(map(str, ARGUMENTS[name]))} numbers")
        args = [int(word, 0) for word in words[1:]]

        if name == "seed":
            if args[0] == 0:
                raise ScenarioError(f"line {number}: the seed must be nonzero")
            seed = args[0] & 0xFFFFFFFF
        elif name == "level":
            level = args[0]
        elif name == "frame":
            segment.frames.add(args[0])
        elif name == "frames":
            first, step, count = args
            segment.frames.update(first + step * i for i in range(count))
        elif name == "at":
            anchor = (len(segments) - 1, args[0])
        elif name in WRITES:
            add_command(segment, anchor, Command(number, name, args[0], args[1]))
        elif name == "read":
            mask = args[2] if len(args) == 3 else 0xFFFFFFFF
            add_command(segment, anchor, Command(number, name, args[0], args[1], mask))
        elif name in ("read_err", "read_notready"):
            add_command(segment, anchor, Command(number, name, args[0]))
        elif name == "read_either":
            add_command(segment, anchor, Command(number, name, args[0], (args[2], args[3]), args[1]))
        elif name == "poll":
            add_command(segment, anchor, Command(number, name, args[0], args[2], args[1]))
        elif name == "coefs":
            profile, coef_seed = args
            for word, value in enumerate(coefficient_words(coef_seed)):
                add_command(segment, anchor, Command(number, "write", 0x400 + 4 * (profile * 64 + word), value))
        elif name == "gap":
            segment.gaps.add(args[0])
        elif name == "double":
            segment.doubles.add(args[0])
        elif name == "apb_reset":
            resets.append(("apb", len(segments) - 1, args[0], args[1]))
        elif name == "dsp_reset":
            resets.append(("dsp", len(segments) - 1, args[0], args[1]))
            segment.last, segment.reset_cycles = args
            segment = Segment()
            segments.append(segment)
            anchor = (len(segments) - 1, 0)
        elif name == "end":
            segment.last = args[0] - 1
            segment = None
    if seed is None:
        raise ScenarioError("no seed")
    if segment is not None:
        raise ScenarioError("no end line")
    return Scenario(seed, level, segments, resets)


def add_command(segment, anchor, command):
    if segment.groups and segment.groups[-1][0] == anchor:
        segment.groups[-1][1].append(command)
    else:
        segment.groups.append((anchor, [command]))


@dataclass
class Presentation:
    time: int
    segment: int
    index: int
    sample_i: int
    sample_q: int
    frame: bool


def timeline(scenario):
    presentations = []
    releases = []
    state = scenario.seed
    time = 0
    for number, segment in enumerate(scenario.segments):
        index = 0
        while index <= segment.last:
            state = xorshift32(state)
            sample_i = signed16(state >> 16) >> scenario.level
            sample_q = signed16(state & 0xFFFF) >> scenario.level
            presentations.append(Presentation(time, number, index, sample_i, sample_q, index in segment.frames))
            if index >= segment.last:
                break
            if index in segment.doubles:
                time += 1
            elif index in segment.gaps:
                time += 3
            else:
                time += 2
            index += 1

        # dsp_rst_n falls in the clock after the last sample and is first seen high cycles + 1 edges later
        if segment.reset_cycles is not None:
            release = time + segment.reset_cycles + 2
            releases.append(release)
            time = release + RELEASE_TO_FIRST_SAMPLE
    return presentations, releases


@dataclass
class Report:
    segments: list
    problems: list
    checks: list


class Runner:
    def __init__(self, scenario, timing=NOMINAL):
        self.scenario = scenario
        self.timing = timing
        self.pool = Pool(timing.check)
        self.presentations, self.releases = timeline(scenario)
        self.problems = []
        self.checks = []

    def reset_windows(self, edge):
        windows = []
        dsp_releases = iter(self.releases)
        for kind, segment, sample, cycles in self.scenario.resets:
            if (segment, sample) not in edge:
                raise ScenarioError(f"{kind}_reset after sample {sample}, which is never presented")
            start = edge[(segment, sample)] + 1
            if kind == "dsp":
                windows.append((kind, start, next(dsp_releases)))
            else:
                windows.append((kind, start, start + math.ceil(cycles * APB_PERIOD) + 1))
        return windows

    def run(self):
        pool = self.pool
        timing = self.timing
        by_time = {p.time: p for p in self.presentations}
        edge = {(p.segment, p.index): p.time for p in self.presentations}
        windows = self.reset_windows(edge)
        dsp_resets = {start: release for kind, start, release in windows if kind == "dsp"}
        apb_resets = [(start, release + math.ceil(2 * APB_PERIOD)) for kind, start, release in windows
                      if kind == "apb"]

        commands = deque()
        for number, segment in enumerate(self.scenario.segments):
            for anchor, group in segment.groups:
                if anchor[0] == "reset":
                    time = max(release for _, _, release in windows[:anchor[1]])
                elif anchor in edge:
                    time = edge[anchor]
                else:
                    raise ScenarioError(f"line {group[0].line}: sample {anchor[1]} is never presented")
                for position, command in enumerate(group):
                    commands.append((time, command, position == 0))

        ready_at = 0
        reset_until = None
        current = None
        bus_free = 0
        end = (self.presentations[-1].time if self.presentations else 0) + 400
        time = 0
        while time <= end or current is not None or commands:
            if time > end + 200000:
                raise ScenarioError("APB commands never finish")

            # dsp reset
            if time in dsp_resets:
                reset_until = dsp_resets[time]
                pool.reset()
                pool.in_reset = True
                pool.delivered = [o for o in pool.delivered if o.release < time]
            if reset_until is not None and time >= reset_until:
                pool.in_reset = False
                ready_at = time + timing.ready
                reset_until = None

            # samples
            presentation = by_time.get(time)
            if presentation is not None:
                pool.present(time, presentation.index, presentation.sample_i, presentation.sample_q,
                             presentation.frame)

            # apb transfers
            in_apb_reset = any(start <= time < stop for start, stop in apb_resets)
            if current is not None:
                current = self._advance(current, time, ready_at, in_apb_reset)
                if current is None:
                    bus_free = time
            if current is None and commands and not in_apb_reset:
                anchor, command, first = commands[0]
                if time >= max(anchor, bus_free):
                    commands.popleft()
                    if first and self.timing == NOMINAL and bus_free - anchor > GROUP_START_LIMIT:
                        self.problems.append(f"line {command.line}: the group starts {bus_free - anchor} clocks "
                                             "late, because the group before it is still running")
                    current = self._start(command, time, ready_at)

            pool.tick(time)
            time += 1

        for time, text in pool.faults[:5]:
            self.problems.append(f"clock {time}: {text}, which the specification leaves undefined")
        for output in pool.delivered:
            if not output.known:
                self.problems.append(f"output of sample {output.sample} reads coefficient or history words never "
                                     "written")
        segment_of = {p.time: p.segment for p in self.presentations}
        outputs = [[] for _ in self.scenario.segments]
        for output in sorted(pool.delivered, key=lambda o: o.capture):
            outputs[segment_of[output.capture]].append(output)
        return Report(outputs, self.problems, self.checks)

    def _start(self, command, time, ready_at):
        state = {"command": command, "first": time, "error": None, "data": None, "aborted": False,
                 "notready": False}
        if self.pool.in_reset or time < ready_at:
            state.update(error=True, notready=True, effect=None, done=time + self.timing.refused)
        else:
            state.update(effect=time + self.timing.effect, done=time + self.timing.complete)
        return state

    def _advance(self, state, time, ready_at, in_apb_reset):
        command = state["command"]
        if in_apb_reset:
            if command.kind not in UNCHECKED:
                self.checks.append((command.line, command.kind, "given up at an apb reset"))
            return None

        # a dsp reset ends a transfer under way with PSLVERR
        if self.pool.in_reset and state["effect"] is not None and not state["aborted"]:
            state.update(aborted=True, error=True, done=min(state["done"], time + self.timing.refused))
        if state["effect"] == time and not state["aborted"]:
            write = command.kind in WRITES
            state["error"], state["data"] = self.pool.access(time, write, command.address,
                                                             command.data if write else 0)
        if time < state["done"]:
            return state

        error, data, kind = state["error"], state["data"], command.kind
        if kind == "poll":
            if not error and data is not None and data & command.mask == command.data:
                return None
            if time - state["first"] > POLL_LIMIT:
                self.problems.append(f"line {command.line}: poll never sees {command.data:#x} under mask "
                                     f"{command.mask:#x} (last read {describe(error, data)})")
                return None
            restarted = self._start(command, time, ready_at)
            restarted["first"] = state["first"]
            return restarted
        if kind in UNCHECKED:
            return None

        shown = data & command.mask if kind in ("read", "read_either") and data is not None else data
        if kind == "read_either" and not error and shown in command.data:
            self.checks.append((command.line, kind, "one of its values"))
        else:
            self.checks.append((command.line, kind, describe(error, shown)))
        where = f"line {command.line}: {kind.split('_')[0]} {command.address:#05x}"
        if kind == "write" and error:
            self.problems.append(f"{where} is refused by the model")
        elif kind in ("write_err", "read_err") and not error:
            self.problems.append(f"{where} completes without error in the model")
        elif kind in ("write_notready", "read_notready") and not state["notready"]:
            self.problems.append(f"{where} finds the dsp_clk domain ready in the model")
        elif kind in ("read", "read_either"):
            expected = command.data if kind == "read_either" else (command.data,)
            if error:
                self.problems.append(f"{where} is refused by the model")
            elif data is None:
                self.problems.append(f"{where} returns a word never written")
            elif data & command.mask not in expected:
                self.problems.append(f"{where} gives {data:#010x} in the model, expected "
                                     f"{' or '.join(f'{value:#x}' for value in expected)} under mask "
                                     f"{command.mask:#x}")
        return None


def describe(error, data):
    if error:
        return "PSLVERR"
    if data is None:
        return "unknown"
    return f"{data:#010x}"


def run(text, timing=NOMINAL):
    return Runner(parse(text), timing).run()
