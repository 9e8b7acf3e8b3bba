from dataclasses import dataclass
from functools import lru_cache

PERIOD = 72
CAPACITY = 12
SLOT_SPACING = 3
FIRST_SLOT = 7
WAIT_LIMIT = 10
DEADLINE = 16
LATENCY = 28

ACCEPTED = 1
CAPACITY_FULL = 2
PHASE = 3
WAIT = 4
ARMED = 5
DISARMED = 6

RESULT_NAMES = {
    ACCEPTED: "ACCEPTED",
    CAPACITY_FULL: "CAPACITY",
    PHASE: "PHASE",
    WAIT: "WAIT",
    ARMED: "ARMED",
    DISARMED: "DISARMED",
}


@dataclass(frozen=True)
class Plan:
    code: int
    name: str
    decimation: int
    interpolation: int
    ratio: int
    weight: int


PLANS = {
    0: Plan(0, "20 MHz", 2, 8, 9, 8),
    1: Plan(1, "15 MHz", 2, 2, 3, 6),
    2: Plan(2, "10 MHz", 4, 8, 9, 4),
    3: Plan(3, "5 MHz", 8, 8, 9, 2),
}


@dataclass(frozen=True, order=True)
class Placement:
    position: int
    plan: int
    dphase: int
    rphase: int

    @property
    def parity(self):
        return self.position & 1


def ready_offset(position):
    return 6 + (position & 1)


# raw samples of one period that start an output, with the polyphase phase of each
@lru_cache(maxsize=None)
def output_samples(plan_code, dphase, rphase):
    plan = PLANS[plan_code]
    starts = []
    for k in range(dphase, PERIOD, plan.decimation):
        index = k // plan.decimation
        if index % plan.ratio != rphase:
            starts.append((k, (index - rphase - 1) % plan.ratio))
    return tuple(starts)


def phases_clash(plan_a, dphase_a, plan_b, dphase_b):
    modulus = min(PLANS[plan_a].decimation, PLANS[plan_b].decimation)
    return dphase_a % modulus == dphase_b % modulus


def next_slot_at_or_after(time):
    if time <= FIRST_SLOT:
        return FIRST_SLOT
    return FIRST_SLOT + -(-(time - FIRST_SLOT) // SLOT_SPACING) * SLOT_SPACING


# start clocks of sorted ready times on the regular slot grid, from an empty queue
def fifo_starts(readies):
    starts = []
    free = FIRST_SLOT
    for ready in readies:
        start = free if ready <= free else next_slot_at_or_after(ready)
        starts.append(start)
        free = start + SLOT_SPACING
    return starts


def periodic_readies(placements, periods):
    readies = []
    for placement in placements:
        offset = ready_offset(placement.position)
        for k, _ in output_samples(placement.plan, placement.dphase, placement.rphase):
            for period in range(periods):
                sample = k + PERIOD * period
                readies.append((2 * sample + offset, sample))
    readies.sort()
    return readies


@lru_cache(maxsize=None)
def _figure(key, periods):
    placements = [Placement(parity, plan, dphase, rphase) for parity, plan, dphase, rphase in key]
    readies = periodic_readies(placements, periods)
    starts = fifo_starts([ready for ready, _ in readies])
    worst = None
    for (ready, sample), start in zip(readies, starts):
        if sample >= PERIOD * (periods - 1):
            wait = start - (2 * sample + 6)
            worst = wait if worst is None else max(worst, wait)
    return worst


# largest start - (c0 + 6) over the outputs of the last period, from an empty queue at k = 0
def shadow_figure(placements, periods=2):
    key = tuple(sorted((p.parity, p.plan, p.dphase, p.rphase) for p in placements))
    return _figure(key, periods)


@dataclass(frozen=True)
class CheckResult:
    code: int
    dphase: int = 0
    rphase: int = 0
    figure: int | None = None


def admission_check(others, position, plan_code):
    plan = PLANS[plan_code]
    if sum(PLANS[other.plan].weight for other in others) + plan.weight > CAPACITY:
        return CheckResult(CAPACITY_FULL)
    return _search(tuple(sorted(others)), position, plan_code)


@lru_cache(maxsize=None)
def _search(others, position, plan_code):
    plan = PLANS[plan_code]
    legal = [d for d in range(plan.decimation)
             if not any(phases_clash(plan_code, d, other.plan, other.dphase) for other in others)]
    if not legal:
        return CheckResult(PHASE)
    best = None
    for dphase in legal:
        for rphase in range(plan.ratio):
            figure = shadow_figure(list(others) + [Placement(position, plan_code, dphase, rphase)])
            if best is None or figure < best.figure:
                best = CheckResult(ACCEPTED, dphase, rphase, figure)
    if best.figure > WAIT_LIMIT:
        return CheckResult(WAIT, figure=best.figure)
    return best

