import itertools

from admission import (ACCEPTED, CAPACITY_FULL, PHASE, PLANS, WAIT, Placement, admission_check, output_samples,
                       phases_clash, shadow_figure)
from ddc_model import Driver, Pool


def test_output_pattern_per_period():
    for code, plan in PLANS.items():
        for dphase in range(plan.decimation):
            for rphase in range(plan.ratio):
                pattern = output_samples(code, dphase, rphase)
                assert len(pattern) == 4 * plan.weight
                assert all(k % plan.decimation == dphase for k, _ in pattern)
                assert sorted({phase for _, phase in pattern}) == list(range(plan.interpolation))


def test_example_of_blocked_phases():
    blockers = [Placement(position, 3, dphase, 0) for position, dphase in ((0, 2), (1, 5), (2, 6))]
    assert admission_check(blockers, 3, 1).code == PHASE
    assert admission_check(blockers[1:], 3, 1).code == PHASE
    assert admission_check(blockers[:1], 3, 1).code == ACCEPTED


def test_capacity_is_checked_first():
    live = [Placement(0, 0, 0, 0)]
    assert admission_check(live, 1, 1).code == CAPACITY_FULL
    assert admission_check(live, 1, 2).code == ACCEPTED


def test_search_takes_smallest_figure_and_first_on_a_tie():
    live = [Placement(0, 0, 0, 0)]
    result = admission_check(live, 2, 2)
    figures = {}
    for dphase in range(4):
        if phases_clash(2, dphase, 0, 0):
            continue
        for rphase in range(9):
            figures[(dphase, rphase)] = shadow_figure(live + [Placement(2, 2, dphase, rphase)])
    best = min(figures.values())
    assert result.figure == best
    assert (result.dphase, result.rphase) == next(key for key, value in figures.items() if value == best)
    assert not phases_clash(2, result.dphase, 0, 0)


def test_wait_refusal():
    live = [Placement(0, 3, 0, 0), Placement(1, 2, 1, 0), Placement(3, 2, 2, 0)]
    assert admission_check(live, 2, 3).code == WAIT


def test_accepted_sets_keep_the_phase_rule_and_are_periodic():
    for order in itertools.permutations(((0, 2), (1, 2), (2, 3), (3, 3))):
        armed = []
        for position, plan in order:
            check = admission_check(armed, position, plan)
            if check.code != ACCEPTED:
                break
            armed.append(Placement(position, plan, check.dphase, check.rphase))
        for a, b in itertools.combinations(armed, 2):
            assert not phases_clash(a.plan, a.dphase, b.plan, b.dphase)
        assert shadow_figure(armed, 2) == shadow_figure(armed, 3) <= 10


def test_arming_results_through_registers():
    run = Driver(Pool(check_clocks=1))
    assert run.arm(0, 0) == ACCEPTED
    run.write(0x00C, 0)
    while run.pool.busy:
        run.step()
    assert run.pool.result == 5
    error, _ = run.access(True, 0x108, 0x31)
    assert error
    run.write(0x00C, 0x100)
    assert run.pool.result == 6 and not run.pool.positions[0].armed
    assert run.arm(0, 0) == ACCEPTED
    assert run.arm(1, 1) == CAPACITY_FULL
    assert run.arm(2, 0, enable=0) == ACCEPTED
    run.write(0x00C, 3)
    error, _ = run.access(True, 0x00C, 1)
    assert error
    status = run.access(False, 0x004)[1]
    assert status & 0x1000 and (status >> 16) & 7 == ACCEPTED and (status >> 20) & 3 == 2
    run.step()
    status = run.access(False, 0x004)[1]
    assert not status & 0x1000 and (status >> 20) & 3 == 3 and (status >> 4) & 15 == 0b1101
