import math
import random

import numpy as np
import pytest

from admission import ACCEPTED, PLANS, Placement, shadow_figure
from ddc_model import Driver, Pool
from dsp import Cic, mix, nco_phase, rnd, sat16
from tables import run_switches

SAMPLE_RATE = 69.12e6


def polyphase(prototype, interpolation):
    words = [0] * 64
    for phase in range(interpolation):
        for tap in range(6):
            words[phase * 6 + tap] = int(prototype[phase + tap * interpolation]) & 0xFFFF
    return words


def lowpass(interpolation, cutoff, rate):
    taps = 6 * interpolation
    n = np.arange(taps) - (taps - 1) / 2
    prototype = np.sinc(2 * cutoff / rate * n) * np.hamming(taps)
    phases = prototype.reshape(6, interpolation)
    phases = phases / phases.sum(axis=0) * 32768 * 0.98
    return np.round(phases.reshape(-1)).astype(int)


def tone(frequency, amplitude, start=0):
    def source(index):
        angle = 2 * math.pi * frequency * (index - start) / SAMPLE_RATE
        return round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))
    return source


def carrier_outputs(run, position):
    return [o for o in run.pool.delivered if o.carrier.position == position]


@pytest.mark.parametrize("plan_code", [0, 1, 2, 3])
def test_fir_addressing_is_a_rational_resampler(plan_code):
    plan = PLANS[plan_code]
    generator = random.Random(plan_code)
    prototype = [generator.randrange(-8192, 8192) for _ in range(6 * plan.interpolation)]
    samples = [(generator.randrange(-32768, 32768), generator.randrange(-32768, 32768)) for _ in range(900)]
    run = Driver(Pool(check_clocks=1), source=lambda index: samples[index])
    run.load_profile(1, polyphase(prototype, plan.interpolation))
    freq, phase, position, strobe = 0x0BADF00D, 0x12345678, 3, 101
    assert run.arm(position, plan_code, profile=1, freq=freq, phase=phase) == ACCEPTED
    run.wait_primed()
    run.run_to(strobe, frame=True)
    run.run_to(len(samples) - 1)
    carrier = run.pool.positions[position].carrier
    dphase, rphase = carrier.dphase, carrier.rphase

    # fir inputs from the mixer and cic on their own
    cic = Cic(plan.decimation)
    inputs = {}
    for index in range(strobe, len(samples)):
        cic.integrate(*mix(*samples[index], nco_phase(phase, freq, index - strobe)))
        if index % plan.decimation == dphase:
            inputs[index // plan.decimation - rphase - 1] = (index, cic.emit())

    # y[m] = sum over n of x[n] h[mM - nL], with x zero before the carrier starts
    expected = {}
    first = min(inputs)
    for m in range(first * plan.interpolation // plan.ratio, max(inputs) * plan.interpolation // plan.ratio + 1):
        newest = m * plan.ratio // plan.interpolation
        if newest not in inputs or newest < first:
            continue
        sums = [0, 0]
        for n in range(first, newest + 1):
            offset = m * plan.ratio - n * plan.interpolation
            if 0 <= offset < len(prototype):
                for component in range(2):
                    sums[component] += prototype[offset] * inputs[n][1][component]
        expected[inputs[newest][0]] = (sat16(rnd(sums[0], 15)), sat16(rnd(sums[1], 15)))

    delivered = {o.sample: o.value for o in carrier_outputs(run, position)}
    assert set(delivered) <= set(expected)
    assert len(expected) - len(delivered) <= 2
    assert len(delivered) > 50
    for sample, value in delivered.items():
        assert value == expected[sample], sample


def test_tone_reaches_dc_in_a_20_mhz_carrier():
    offset = 5.4e6
    freq = round(offset / SAMPLE_RATE * 2 ** 32)
    amplitude = 12000
    run = Driver(Pool(check_clocks=1), source=tone(offset, amplitude, start=50))
    run.load_profile(0, polyphase(lowpass(8, 11e6, 8 * 34.56e6), 8))
    assert run.arm(1, 0, profile=0, tag=9, freq=freq) == ACCEPTED
    run.wait_primed()
    run.run_to(50, frame=True)
    run.run_to(1100)
    outputs = carrier_outputs(run, 1)[40:]
    assert all(o.tag == 9 for o in outputs)
    values = np.array([o.value for o in outputs], dtype=float)
    expected = amplitude / 2 * 0.98
    assert abs(values[:, 0].mean() - expected) < 0.01 * expected
    assert np.abs(values[:, 0] - expected).max() < 0.03 * expected
    assert np.abs(values[:, 1]).max() < 0.03 * expected


def test_tone_offset_appears_in_band_with_its_sign():
    centre = -7.2e6
    freq = round(centre / SAMPLE_RATE * 2 ** 32) & 0xFFFFFFFF
    run = Driver(Pool(check_clocks=1), source=tone(centre + 3.0e6, 12000))
    run.load_profile(0, polyphase(lowpass(8, 11e6, 8 * 34.56e6), 8))
    assert run.arm(0, 0, freq=freq) == ACCEPTED
    run.wait_primed()
    run.run_to(20, frame=True)
    run.run_to(2500)
    outputs = carrier_outputs(run, 0)[40:40 + 1024]
    assert len(outputs) == 1024
    signal = np.array([complex(*o.value) for o in outputs])
    spectrum = np.abs(np.fft.fft(signal * np.hanning(len(signal))))
    frequencies = np.fft.fftfreq(len(signal), 1 / 30.72e6)
    peak = frequencies[np.argmax(spectrum)]
    assert abs(peak - 3.0e6) < 2 * 30.72e6 / len(signal)
    image = spectrum[np.argmin(np.abs(frequencies + 3.0e6))]
    assert image < 0.01 * spectrum.max()


def started(run):
    return sorted(run.pool.delivered, key=lambda o: o.start)


def test_scheduler_invariants_under_switches():
    generator = random.Random(7)
    run = Driver(Pool(check_clocks=1), source=lambda index: (generator.randrange(-32768, 32768), 0))
    for profile in range(4):
        run.load_profile(profile, [generator.randrange(-2000, 2000) & 0xFFFF for _ in range(64)])
    for position, plan in ((0, 2), (1, 2), (2, 3), (3, 3)):
        assert run.arm(position, plan, profile=position) == ACCEPTED
    run.wait_primed()
    run.run_to(150, frame=True)
    changes = ((500, ((3, 3, 1), (2, 3, 1))), (900, ((1, 2, 0),)), (1300, ((1, 2, 1),)), (1301, ((0, 3, 1),)))
    for strobe, armed in changes:
        for position, plan, enable in armed:
            assert run.arm(position, plan, profile=position, enable=enable) == ACCEPTED
        run.wait_primed()
        run.run_to(strobe, frame=True)
    run.run_to(1700)

    outputs = started(run)
    assert len(outputs) > 800
    assert not run.pool.late
    starts = [o.start for o in outputs]
    assert all(later - earlier >= 3 for earlier, later in zip(starts, starts[1:]))
    assert len({o.start % 3 for o in outputs}) == 1
    assert all(o.ready <= o.start <= o.capture + 16 for o in outputs)
    readies = [o.ready for o in outputs]
    assert readies == sorted(readies)
    assert len({o.release for o in outputs}) == len(outputs)
    for position in range(4):
        samples = [o.sample for o in outputs if o.carrier.position == position]
        assert samples == sorted(samples)


def test_deadline_drops_set_late():
    run = Driver(Pool(check_clocks=1, settle=False))
    for profile in range(4):
        run.load_profile(profile, [0] * 64)
    for position, plan in ((0, 0), (2, 2)):
        assert run.arm(position, plan) == ACCEPTED
    run.wait_primed()
    run.run_to(100, frame=True)
    run.run_to(300)
    assert not run.pool.late

    # a 5 MHz carrier forced past the capacity check, on a legal phase, must miss deadlines
    bank = run.pool.positions[1].shadow
    bank.config = 1 | 3 << 4 | 3 << 16
    run.pool.positions[1].armed = True
    run.pool.positions[1].armed_at = run.time
    run.wait_primed()
    run.run_to(400, frame=True)
    run.run_to(800)
    assert run.pool.late
    assert all(o.start <= o.capture + 16 for o in run.pool.delivered)


def test_steady_wait_matches_the_admission_figure():
    for order in (((0, 0), (2, 2)), ((1, 2), (0, 3), (2, 2), (3, 3)), ((3, 1), (0, 1))):
        run = Driver(Pool(check_clocks=1))
        for profile in range(4):
            run.load_profile(profile, [0] * 64)
        placements = []
        for position, plan in order:
            assert run.arm(position, plan) == ACCEPTED
            bank = run.pool.positions[position].shadow
            placements.append(Placement(position, plan, bank.dphase, bank.rphase))
        run.wait_primed()
        run.run_to(144 + 37, frame=True)
        run.run_to(144 * 3)
        assert max(run.waits(288, 360)) == shadow_figure(placements)


@pytest.mark.parametrize("offset", [0, 1, 2, 17, 40, 71])
def test_switch_scheduler_matches_the_pool(offset):
    run = Driver(Pool(check_clocks=1))
    for profile in range(4):
        run.load_profile(profile, [0] * 64)
    for position, plan in ((2, 2), (0, 0)):
        assert run.arm(position, plan) == ACCEPTED
    run.wait_primed()
    run.run_to(144, frame=True)
    before = [p.carrier.placement() for p in run.pool.positions if p.carrier]
    for position, plan in ((0, 1), (2, 1)):
        assert run.arm(position, plan) == ACCEPTED
    run.wait_primed()
    strobe = 432 + offset
    run.run_to(strobe, frame=True)
    run.run_to(strobe + 300)
    after = [p.carrier.placement() for p in run.pool.positions if p.carrier]

    fast = run_switches(before, [(strobe, after)], strobe + 300, settle=True)
    window = range(288, strobe + 250)
    pool = sorted((o.sample, o.start - (o.capture + 6)) for o in run.pool.delivered if o.sample in window)
    assert pool == sorted(item for item in fast if item[0] in window)


def test_backlog_phases_match_arming_through_the_pool():
    from tables import X_ORDER, Y_ORDER, alternation
    sets = alternation(X_ORDER, Y_ORDER, 1)
    run = Driver(Pool(check_clocks=1))
    for profile in range(4):
        run.load_profile(profile, [0] * 64)
    for number, order in enumerate((X_ORDER, Y_ORDER, X_ORDER)):
        for position, plan in order:
            assert run.arm(position, plan) == ACCEPTED
        run.wait_primed()
        run.run_to(run.sample + 80, frame=True)
        live = sorted(p.carrier.placement() for p in run.pool.positions if p.carrier)
        assert live == sorted(sets[number])
