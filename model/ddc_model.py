from dataclasses import dataclass

from admission import (ACCEPTED, ARMED, DEADLINE, DISARMED, LATENCY, PLANS, RESULT_NAMES, Placement,
                       admission_check, ready_offset)
from dsp import Cic, fir, mix, nco_phase

POSITIONS = 4
PROFILES = 4
PROFILE_WORDS = 64
REGION_WORDS = 32
TAPS = 6
ID_VALUE = 0x0DDC0104
CONFIG_WRITABLE = 0x0000F331
CHECK_CLOCKS = 2000

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_ERROR = 0x008
ADDR_ARM = 0x00C
ADDR_BANKS = 0x100
ADDR_COEF = 0x400


class Bank:
    def __init__(self):
        self.freq = 0
        self.phase = 0
        self.config = 0

    @property
    def enable(self):
        return self.config & 1

    @property
    def plan(self):
        return (self.config >> 4) & 3

    @property
    def profile(self):
        return (self.config >> 8) & 3

    @property
    def tag(self):
        return (self.config >> 12) & 15

    @property
    def dphase(self):
        return (self.config >> 16) & 7

    @property
    def rphase(self):
        return (self.config >> 24) & 15

    def set_phases(self, dphase, rphase):
        self.config = (self.config & CONFIG_WRITABLE) | (dphase << 16) | (rphase << 24)


class Position:
    def __init__(self, number):
        self.number = number
        self.banks = [Bank(), Bank()]
        self.live_bank = 0
        self.armed = False
        self.armed_at = None
        self.primed_words = 0
        self.region_free_at = 0
        self.carrier = None

    @property
    def live(self):
        return self.banks[self.live_bank]

    @property
    def shadow(self):
        return self.banks[1 - self.live_bank]

    @property
    def primed(self):
        return self.armed and self.primed_words == REGION_WORDS


@dataclass(eq=False)
class Carrier:
    position: int
    plan: int
    profile: int
    tag: int
    dphase: int
    rphase: int
    freq: int
    phase: int
    coefficients: list
    region: int = 0
    word: int = 0
    samples: int = 0
    withheld: bool = False
    cic: Cic = None

    def __post_init__(self):
        self.cic = Cic(PLANS[self.plan].decimation)

    def placement(self):
        return Placement(self.position, self.plan, self.dphase, self.rphase)


@dataclass(eq=False)
class Output:
    sample: int
    capture: int
    ready: int
    carrier: Carrier
    tag: int
    value: tuple
    known: bool
    start: int = None

    @property
    def deadline(self):
        return self.capture + DEADLINE

    @property
    def release(self):
        return self.capture + LATENCY


class Pool:

    def __init__(self, check_clocks=CHECK_CLOCKS, settle=True, drop_late=True):
        self.check_clocks = check_clocks
        self.settle = settle
        self.drop_late = drop_late
        self.coefficients = [None] * (PROFILES * PROFILE_WORDS)
        self.history = [None] * (2 * POSITIONS * REGION_WORDS)
        self.delivered = []
        self.events = []
        self.faults = []
        self.reset()

    def reset(self):
        self.positions = [Position(p) for p in range(POSITIONS)]
        self.counter = 0
        self.last_accept = None
        self.late = False
        self.cadence = False
        self.result = 0
        self.result_position = 0
        self.check = None
        self.queue = []
        self.settling_from = None
        self.profile_free_at = [0] * PROFILES
        self.cic_writes = set()
        self.slots = set()
        self.in_reset = False

    # sample input

    def present(self, time, index, sample_i, sample_q, frame):
        if self.in_reset:
            return False
        if self.last_accept == time - 1:
            self.cadence = True
            return False
        self.last_accept = time
        if frame:
            self._strobe(time)
        self._process(time, index, sample_i, sample_q)
        return True

    def _strobe(self, time):
        armed = [position for position in self.positions if position.armed]
        if not armed or not all(position.primed for position in armed):
            return
        started = []
        for position in armed:
            old = position.carrier
            if old is not None:
                self.profile_free_at[old.profile] = max(self.profile_free_at[old.profile], time + LATENCY)
            position.live_bank = 1 - position.live_bank
            position.region_free_at = time + LATENCY
            position.armed = False
            position.primed_words = 0
            position.carrier = None
            bank = position.live
            if bank.enable:
                base = bank.profile * PROFILE_WORDS
                position.carrier = Carrier(position.number, bank.plan, bank.profile, bank.tag, bank.dphase,
                                           bank.rphase, bank.freq, bank.phase,
                                           self.coefficients[base:base + PROFILE_WORDS],
                                           region=2 * position.number + position.live_bank)
                started.append(position.carrier)

        self.events.append((time, "switch " + " ".join(
            f"{p.number}:{'-' if p.carrier is None else PLANS[p.carrier.plan].name}" for p in armed)))

        # settling
        if started and self.settle:
            for carrier in started:
                carrier.withheld = True
            self.settling_from = max(self.settling_from or 0, time + 6)

    def _process(self, time, index, sample_i, sample_q):
        k = self.counter
        emitting = []
        for position in self.positions:
            carrier = position.carrier
            if carrier is None:
                continue
            plan = PLANS[carrier.plan]
            mixed = mix(sample_i, sample_q, nco_phase(carrier.phase, carrier.freq, carrier.samples))
            carrier.samples += 1
            carrier.cic.integrate(*mixed)
            if k % plan.decimation != carrier.dphase:
                continue
            emitting.append(position.number)
            base = REGION_WORDS * carrier.region
            newest = carrier.word
            self.history[base + newest] = carrier.cic.emit()
            carrier.word = (newest + 1) % REGION_WORDS
            self.cic_writes.add(time + 8 + (position.number & 1))
            fir_index = k // plan.decimation
            if fir_index % plan.ratio == carrier.rphase:
                continue
            phase = (fir_index - carrier.rphase - 1) % plan.ratio
            taps = carrier.coefficients[phase * TAPS:(phase + 1) * TAPS]
            window = [self.history[base + (newest - tap) % REGION_WORDS] for tap in range(TAPS)]
            known = None not in taps and None not in window
            value = fir(taps, window) if known else (0, 0)
            self.queue.append(Output(index, time, time + ready_offset(position.number), carrier, carrier.tag,
                                     value, known))
        if len(emitting) > 1:
            self.faults.append((time, f"positions {emitting} emit on the same raw sample"))
        if k % 3 == 0:
            self.slots.add(time + 7)
        elif k % 3 == 2:
            self.slots.add(time + 6)
        self.counter = (k + 1) % 72

    # clock edge

    def tick(self, time):
        if self.in_reset:
            return
        if self.check is not None and self.check[0] == time:
            self._finish_check(time)
        self._prime(time)
        self._drop(time)
        if time in self.slots:
            self.slots.discard(time)
            self._slot(time)
        self.cic_writes.discard(time)

    def _prime(self, time):
        if time in self.cic_writes:
            return
        for position in self.positions:
            if (position.armed and not position.primed and position.armed_at < time
                    and time >= position.region_free_at):
                region = 2 * position.number + 1 - position.live_bank
                self.history[REGION_WORDS * region + position.primed_words] = (0, 0)
                position.primed_words += 1
                return

    def _drop(self, time):
        if not self.drop_late:
            return
        for output in [output for output in self.queue if output.deadline < time]:
            self.queue.remove(output)
            if not output.carrier.withheld:
                self.late = True
                self.events.append((time, f"late output of sample {output.sample}"))

    def _slot(self, time):
        for output in self.queue:
            if output.ready > time:
                break
            if not output.carrier.withheld:
                self.queue.remove(output)
                output.start = time
                self.delivered.append(output)
                return
        if self.settling_from is not None and time >= self.settling_from:
            self.events.append((time, "settling ends"))
            self.queue = [output for output in self.queue
                          if not (output.carrier.withheld and output.ready <= time)]
            for output in self.queue:
                output.carrier.withheld = False
            for position in self.positions:
                if position.carrier is not None:
                    position.carrier.withheld = False
            self.settling_from = None

    # arming

    def resulting_set(self, exclude):
        placements = []
        for position in self.positions:
            if position.number == exclude:
                continue
            if position.armed:
                bank = position.shadow
                if bank.enable:
                    placements.append(Placement(position.number, bank.plan, bank.dphase, bank.rphase))
            elif position.carrier is not None:
                placements.append(position.carrier.placement())
        return placements

    def _start_check(self, time, number):
        position = self.positions[number]
        bank = position.shadow
        if position.armed:
            outcome = (ARMED, None)
        elif not bank.enable:
            outcome = (ACCEPTED, None)
        else:
            check = admission_check(self.resulting_set(number), number, bank.plan)
            outcome = (check.code, check)
        self.check = (time + self.check_clocks, number, outcome)

    def _finish_check(self, time):
        _, number, (code, check) = self.check
        self.check = None
        self.result = code
        self.result_position = number
        phases = f" d={check.dphase} r={check.rphase} figure {check.figure}" if check and code == ACCEPTED else ""
        self.events.append((time, f"arm {number}: {RESULT_NAMES[code]}{phases}"))
        if code != ACCEPTED:
            return
        position = self.positions[number]
        position.armed = True
        position.armed_at = time
        position.primed_words = 0
        if check is not None:
            position.shadow.set_phases(check.dphase, check.rphase)

    # registers

    @property
    def busy(self):
        return self.check is not None

    @property
    def settling(self):
        return self.settling_from is not None

    def profile_in_use(self, time, profile):
        if time < self.profile_free_at[profile]:
            return True
        for position in self.positions:
            if position.carrier is not None and position.carrier.profile == profile:
                return True
            if position.armed and position.shadow.enable and position.shadow.profile == profile:
                return True
        return False

    def status(self):
        word = 0
        for position in self.positions:
            bit = 1 << position.number
            if position.carrier is not None:
                word |= bit
            if position.armed:
                word |= bit << 4
            if position.primed:
                word |= bit << 8
        word |= self.busy << 12
        word |= self.settling << 13
        word |= self.result << 16
        word |= self.result_position << 20
        return word

    def access(self, time, write, address, data=0):
        address &= 0xFFC
        if address >= ADDR_COEF and address < ADDR_COEF + 4 * PROFILES * PROFILE_WORDS:
            word = (address - ADDR_COEF) >> 2
            if not write:
                value = self.coefficients[word]
                return False, None if value is None else value & 0xFFFF
            if self.profile_in_use(time, word // PROFILE_WORDS):
                return True, 0
            value = data & 0xFFFF
            self.coefficients[word] = value - 0x10000 if value & 0x8000 else value
            return False, 0
        if ADDR_BANKS <= address < ADDR_BANKS + 16 * POSITIONS:
            position = self.positions[(address - ADDR_BANKS) >> 4]
            register = (address >> 2) & 3
            if register == 3:
                return (True, 0) if write else (False, position.live.config)
            bank = position.shadow
            if not write:
                return False, (bank.freq, bank.phase, bank.config)[register]
            checking = self.check is not None and self.check[1] == position.number
            if position.armed or checking:
                return True, 0
            if register == 0:
                bank.freq = data & 0xFFFFFFFF
            elif register == 1:
                bank.phase = data & 0xFFFFFFFF
            else:
                bank.config = (bank.config & ~CONFIG_WRITABLE) | (data & CONFIG_WRITABLE)
            return False, 0
        if address == ADDR_ID:
            return (True, 0) if write else (False, ID_VALUE)
        if address == ADDR_STATUS:
            return (True, 0) if write else (False, self.status())
        if address == ADDR_ERROR:
            if write:
                if data & 1:
                    self.late = False
                if data & 2:
                    self.cadence = False
                return False, 0
            return False, int(self.late) | int(self.cadence) << 1
        if address == ADDR_ARM:
            if not write or self.busy:
                return True, 0
            number = data & 3
            if data & 0x100:
                # every armed position, since each later check counted the earlier ones
                for position in self.positions:
                    position.armed = False
                    position.primed_words = 0
                self.result = DISARMED
                self.result_position = number
            else:
                self._start_check(time, number)
            return False, 0
        return True, 0


# a pool on the regular cadence, with register accesses made between samples
class Driver:

    def __init__(self, pool=None, source=None):
        self.pool = pool or Pool()
        self.source = source or (lambda index: (0, 0))
        self.time = 1
        self.sample = 0
        self.weights = []

    def step(self, frame=False):
        # the clock before this sample is ticked here, after any access made at it
        self.pool.tick(self.time - 1)
        self.pool.present(self.time, self.sample, *self.source(self.sample), frame)
        self.pool.tick(self.time)
        self.weights.append(sum(PLANS[p.carrier.plan].weight for p in self.pool.positions if p.carrier))
        self.time += 2
        self.sample += 1

    def run_to(self, sample, frame=False):
        while self.sample < sample:
            self.step()
        self.step(frame)

    def access(self, write, address, data=0):
        return self.pool.access(self.time - 1, write, address, data)

    def write(self, address, data):
        error, _ = self.access(True, address, data)
        if error:
            raise ValueError(f"write {address:#05x} refused")

    def load_profile(self, profile, words):
        for word, value in enumerate(words):
            self.write(ADDR_COEF + 4 * (profile * PROFILE_WORDS + word), value)

    def arm(self, position, plan, profile=0, tag=None, freq=0, phase=0, enable=1):
        tag = position if tag is None else tag
        self.write(ADDR_BANKS + 16 * position, freq)
        self.write(ADDR_BANKS + 16 * position + 4, phase)
        self.write(ADDR_BANKS + 16 * position + 8, enable | plan << 4 | profile << 8 | tag << 12)
        self.write(ADDR_ARM, position)
        while self.pool.busy:
            self.step()
        return self.pool.result

    def wait_primed(self):
        while any(p.armed and not p.primed for p in self.pool.positions):
            self.step()

    def waits(self, first, stop):
        return [o.start - (o.capture + 6) for o in self.pool.delivered if first <= o.sample < stop]
