import math

CIC_BITS = 27
CIC_MASK = (1 << CIC_BITS) - 1
TABLE_SIZE = 1024


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(value):
    return math.floor(value + 0.5)


COS_TABLE = [round_half_up(32767 * math.cos(2 * math.pi * i / TABLE_SIZE)) for i in range(TABLE_SIZE)]
SIN_TABLE = [round_half_up(32767 * math.sin(2 * math.pi * i / TABLE_SIZE)) for i in range(TABLE_SIZE)]


def nco_phase(initial, freq, n):
    return (initial + n * freq) & 0xFFFFFFFF


def mix(sample_i, sample_q, phase):
    index = phase >> 22
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    return rnd(sample_i * cos + sample_q * sin, 15), rnd(sample_q * cos - sample_i * sin, 15)


class Cic:
    def __init__(self, decimation):
        self.shift = 3 * (decimation.bit_length() - 1) + 1
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.delays = [[0, 0, 0], [0, 0, 0]]

    def integrate(self, mixed_i, mixed_q):
        for component, value in enumerate((mixed_i, mixed_q)):
            stage = self.integrators[component]
            stage[0] = (stage[0] + value) & CIC_MASK
            stage[1] = (stage[1] + stage[0]) & CIC_MASK
            stage[2] = (stage[2] + stage[1]) & CIC_MASK

    def emit(self):
        result = []
        for component in range(2):
            value = self.integrators[component][2]
            delays = self.delays[component]
            for stage in range(3):
                value, delays[stage] = (value - delays[stage]) & CIC_MASK, value
            result.append(sat16(rnd(signed(value, CIC_BITS), self.shift)))
        return tuple(result)


def fir(coefficients, window):
    sum_i = sum(coefficient * word[0] for coefficient, word in zip(coefficients, window))
    sum_q = sum(coefficient * word[1] for coefficient, word in zip(coefficients, window))
    return sat16(rnd(sum_i, 15)), sat16(rnd(sum_q, 15))
