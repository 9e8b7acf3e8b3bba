import math
import random

import numpy as np
import pytest

from dsp import COS_TABLE, SIN_TABLE, Cic, fir, mix, rnd, sat16, signed


def test_rounding_is_half_up():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(16383, 15) == 0
    assert rnd(16384, 15) == 1
    assert rnd(-16384, 15) == 0
    assert rnd(-16385, 15) == -1
    assert rnd(-(1 << 40), 15) == -(1 << 25)


def test_saturation_limits():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert signed(0x4000000, 27) == -(1 << 26)
    assert signed(0x3FFFFFF, 27) == (1 << 26) - 1


def test_nco_tables():
    assert COS_TABLE[0] == 32767 and SIN_TABLE[0] == 0
    assert SIN_TABLE[256] == 32767 and COS_TABLE[512] == -32767
    for i in range(1024):
        for value in (32767 * math.cos(2 * math.pi * i / 1024), 32767 * math.sin(2 * math.pi * i / 1024)):
            assert abs(value - math.floor(value) - 0.5) > 1e-6, f"entry {i} is a tie"
        assert COS_TABLE[i] == COS_TABLE[-i % 1024]
        assert SIN_TABLE[i] == -SIN_TABLE[-i % 1024]
        assert SIN_TABLE[i] == COS_TABLE[(i - 256) % 1024]
        assert COS_TABLE[i] == -COS_TABLE[(i + 512) % 1024]


def test_mixer_fits_18_bits():
    corners = (-32768, 32767)
    largest = 0
    for index in range(1024):
        for sample_i in corners:
            for sample_q in corners:
                mixed = mix(sample_i, sample_q, index << 22)
                largest = max(largest, *(abs(v) for v in mixed))
    assert largest < 1 << 17


def test_mixer_uses_top_ten_phase_bits():
    assert mix(1000, 0, (5 << 22) | 0x3FFFFF) == mix(1000, 0, 5 << 22)
    assert mix(1000, 0, 0) == (rnd(1000 * 32767, 15), 0)
    assert mix(0, 1000, 256 << 22) == (rnd(1000 * 32767, 15), 0)


@pytest.mark.parametrize("decimation", [2, 4, 8])
def test_cic_matches_impulse_response(decimation):
    generator = random.Random(decimation)
    response = np.ones(1, dtype=np.int64)
    for _ in range(3):
        response = np.convolve(response, np.ones(decimation, dtype=np.int64))
    shift = 3 * int(math.log2(decimation)) + 1
    for dphase in range(decimation):
        samples = [(generator.randrange(-(1 << 17), 1 << 17), generator.randrange(-(1 << 17), 1 << 17))
                   for _ in range(400)]
        samples[:10] = [((1 << 17) - 1, -(1 << 17))] * 10
        cic = Cic(decimation)
        for k, (value_i, value_q) in enumerate(samples):
            cic.integrate(value_i, value_q)
            if k % decimation != dphase:
                continue
            got = cic.emit()
            for component in range(2):
                history = [samples[k - m][component] if k - m >= 0 else 0 for m in range(len(response))]
                exact = int(np.dot(response, history))
                assert got[component] == sat16(rnd(exact, shift)), (k, component)


def test_fir_sum():
    taps = [100, -200, 300, -32768, 32767, 7]
    window = [(1000, -1000), (2000, 5), (-3000, 0), (4, 4), (5, -5), (32767, -32768)]
    exact_i = sum(c * w[0] for c, w in zip(taps, window))
    exact_q = sum(c * w[1] for c, w in zip(taps, window))
    assert fir(taps, window) == (sat16(rnd(exact_i, 15)), sat16(rnd(exact_q, 15)))
    assert fir([32767] * 6, [(32767, -32768)] * 6) == (32767, -32768)
