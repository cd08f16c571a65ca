"""Cycle-accurate reference model of csc_top and csc_slice in the core clock domain."""

from collections import deque
from itertools import product
from dataclasses import dataclass, field

LANES = 8
SLICES = 8
SLICE_LATENCY = 258
BLOCK = 64
TRACE_START = BLOCK - 1 + 96
PILOT_PERIOD = 127
METRIC_MAX = 1023
PATH_MASK = 0xFFF
PHASE_MASK = 0x3FF
COUNTER_MAX = 0xFFFFFFFF
IDLE_SYMBOLS = (0,) * LANES


@dataclass
class Config:
    pen1: int = 100
    pen2: int = 200
    seed_x: int = 0x7F
    seed_y: int = 0x55
    lag_threshold: int = 512
    lag_window: int = 4
    lag_enable: int = 1
    pilot_enable: int = 1


@dataclass
class SliceInputs:
    rst_n: int = 1
    valid: int = 0
    sync: int = 0
    corr: int = 0
    syms: tuple = IDLE_SYMBOLS
    phase: int = 0
    config: Config = field(default_factory=Config)


@dataclass
class SliceOutputs:
    valid: int = 0
    lag: int = 0
    syms: tuple = IDLE_SYMBOLS
    slip: int = 0
    fb_slip: int = 0
    fb_quad: int = 0
    known: bool = True


ZERO_OUTPUTS = SliceOutputs()
UNKNOWN_OUTPUTS = SliceOutputs(known=False)


# arithmetic helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def negate(value):
    if value == -128:
        return 127
    return -value


def rotate(i, q, quadrant):
    if quadrant == 0:
        return i, q
    if quadrant == 1:
        return negate(q), i
    if quadrant == 2:
        return negate(i), negate(q)
    return q, negate(i)


def split_symbol(word):
    return (signed(word >> 24, 8), signed(word >> 16, 8),
            signed(word >> 8, 8), signed(word, 8))


def join_symbol(xi, xq, yi, yq):
    return ((xi & 0xFF) << 24) | ((xq & 0xFF) << 16) | ((yi & 0xFF) << 8) | (yq & 0xFF)


def rotate_symbol(word, quad_x, quad_y):
    if quad_x == 0 and quad_y == 0:
        return word
    xi, xq, yi, yq = split_symbol(word)
    xi, xq = rotate(xi, xq, quad_x)
    yi, yq = rotate(yi, yq, quad_y)
    return join_symbol(xi, xq, yi, yq)


def distance(delta, k):
    return abs(signed(delta - 256 * k, 10))


def modulo_less(x, y):
    return ((x - y) & PATH_MASK) >= 2048


def modulo_argmin(values):
    best = 0
    for index in range(1, len(values)):
        if modulo_less(values[index], values[best]):
            best = index
    return best


def correlate(r_i, r_q, p_i, p_q):
    a = r_i * p_i + r_q * p_q
    b = r_q * p_i - r_i * p_q
    return a, b


def pilot_costs(a, b):
    corr = (a, -b, -a, b)
    top = max(corr)
    return tuple(top - value for value in corr)


class Prbs7:
    def __init__(self, seed):
        self.state = seed & 0x7F

    def shift(self):
        bit = ((self.state >> 6) ^ (self.state >> 5)) & 1
        self.state = ((self.state << 1) | bit) & 0x7F
        return bit


IDLE_BRANCH = tuple(tuple(0 if p == s else METRIC_MAX for s in range(4)) for p in range(4))


class Slice:
    """One csc_slice. Call step() once a cycle with the port values of that cycle."""

    def __init__(self):
        self.cycle = 0
        self.epoch_start = None
        self.unknown_until = -1
        self.previous_syms = IDLE_SYMBOLS
        self._clear()

    def _clear(self):
        # pilot tracker
        self.synced = False
        self.wait = 0
        self.lane = 0
        self.pilot_index = 0
        self.prbs = [Prbs7(0), Prbs7(0)]
        self.window_count = 0
        self.window_threshold = 0
        self.lag_sums = {-1: 0, 0: 0, 1: 0}

        # branch metrics and trellis
        self.last_phase = [None, None]
        self.metrics = [[0] * 4, [0] * 4]
        self.decisions = {}
        self.decoded = ({}, {})
        self.last_start = [None, None]
        self.records = {}
        self.pending = None

        # rotator and slip detection
        self.previous_quad = None

    def restart(self):
        """Restart as when bist_enable falls: the next live cycle is step 0."""
        self.epoch_start = None
        self._clear()

    def step(self, inputs):
        cycle = self.cycle
        self.cycle += 1
        outputs = self._output(cycle)

        if not inputs.rst_n:
            # The output registers see the reset within four cycles, and the
            # exact cycle is left to the RTL, so those cycles are not compared.
            if self.epoch_start is not None:
                self.unknown_until = cycle + 4
            self.epoch_start = None
            self._clear()
        else:
            if self.epoch_start is None:
                self.epoch_start = cycle
                self._clear()
            step = cycle - self.epoch_start
            if self.pending is not None:
                self._process(*self.pending, inputs.syms)
            self.pending = (step, inputs, self.previous_syms)

        self.previous_syms = inputs.syms
        return outputs

    # one trellis step, run a cycle late because lane 7 looks at the next cycle

    def _process(self, step, inputs, previous_syms, next_syms):
        config = inputs.config
        valid = inputs.valid
        pilot_lane = None
        lag_flag = 0

        if valid:
            if not self.synced:
                if inputs.sync:
                    self.synced = True
                    self.wait = 7
                    self.lane = 0
                    self.pilot_index = 0
                    self.window_count = 0
                    self.lag_sums = {-1: 0, 0: 0, 1: 0}
                    pilot_lane = 0
            elif self.wait == 0:
                pilot_lane = self.lane
                self.wait = 7
            else:
                self.wait -= 1
        valid_out = 1 if (valid and self.synced) else 0

        costs = None
        if pilot_lane is not None:
            costs, lag_flag = self._pilot(pilot_lane, inputs.syms, previous_syms, next_syms, config)
        if not config.pilot_enable:
            costs = None

        decisions = []
        for polarization in (0, 1):
            phase = (inputs.phase >> (10 * polarization)) & PHASE_MASK
            corr = (inputs.corr >> polarization) & 1
            pilot = costs[polarization] if costs is not None else None
            branch = self._branch_metrics(polarization, valid, corr, phase, pilot, config)
            decisions.append(self._add_compare_select(polarization, branch))
        self.decisions[step] = decisions
        self.records[step] = (valid_out, lag_flag, inputs.corr if valid else 0, inputs.syms)

        if step >= TRACE_START and (step - TRACE_START) % BLOCK == 0:
            self._traceback(step)

    def _pilot(self, lane, syms, previous_syms, next_syms, config):
        if self.pilot_index == 0:
            self.prbs = [Prbs7(config.seed_x), Prbs7(config.seed_y)]
        self.pilot_index = (self.pilot_index + 1) % PILOT_PERIOD
        pilots = []
        for generator in self.prbs:
            bit_i = generator.shift()
            bit_q = generator.shift()
            pilots.append((1 - 2 * bit_i, 1 - 2 * bit_q))

        costs = []
        for lag in (-1, 0, 1):
            position = lane + lag
            if position < 0:
                word = previous_syms[LANES - 1]
            elif position >= LANES:
                word = next_syms[0]
            else:
                word = syms[position]
            xi, xq, yi, yq = split_symbol(word)
            for (r_i, r_q), (p_i, p_q) in zip(((xi, xq), (yi, yq)), pilots):
                a, b = correlate(r_i, r_q, p_i, p_q)
                self.lag_sums[lag] += max(abs(a), abs(b))
                if lag == 0:
                    costs.append(pilot_costs(a, b))

        # lag window
        # A window takes the threshold at its first pilot, and a window that a shorter setting
        # leaves past its length ends at its next pilot.
        lag_flag = 0
        if self.window_count == 0:
            self.window_threshold = config.lag_threshold
        self.window_count += 1
        if self.window_count >= 1 << config.lag_window:
            if config.lag_enable:
                plus = self.lag_sums[1] - self.lag_sums[0]
                minus = self.lag_sums[-1] - self.lag_sums[0]
                if plus > self.window_threshold and plus >= minus:
                    lag_flag = 1
                    if self.lane == LANES - 1:
                        self.lane = 0
                        self.wait += 1
                    else:
                        self.lane += 1
                elif minus > self.window_threshold:
                    lag_flag = 1
                    if self.lane == 0:
                        self.lane = LANES - 1
                        self.wait -= 1
                    else:
                        self.lane -= 1
            self.window_count = 0
            self.lag_sums = {-1: 0, 0: 0, 1: 0}
        return costs, lag_flag

    def _branch_metrics(self, polarization, valid, corr, phase, pilot, config):
        if not valid:
            return IDLE_BRANCH
        if self.last_phase[polarization] is None:
            # the first valid step allows k = 0 only, with the cost of pilot 0 where it is the sync step
            self.last_phase[polarization] = phase
            if pilot is None:
                return IDLE_BRANCH
            return tuple(tuple(min(METRIC_MAX, pilot[s]) if s == p else METRIC_MAX for s in range(4))
                         for p in range(4))
        delta = (phase - self.last_phase[polarization]) & PHASE_MASK
        self.last_phase[polarization] = phase
        distances = [distance(delta, k) for k in range(4)]

        if corr:
            # the kept step keeps the pilot cost of its destination state
            forced = distances.index(min(distances))
            cost = pilot if pilot is not None else (0, 0, 0, 0)
            return tuple(tuple(min(METRIC_MAX, cost[s]) if (s - p) % 4 == forced else METRIC_MAX
                               for s in range(4))
                         for p in range(4))

        penalty = (0, config.pen1, config.pen2, config.pen1)
        if pilot is None:
            pilot = (0, 0, 0, 0)
        return tuple(tuple(min(METRIC_MAX, distances[(s - p) % 4] + penalty[(s - p) % 4] + pilot[s])
                           for s in range(4))
                     for p in range(4))

    def _add_compare_select(self, polarization, branch):
        metrics = self.metrics[polarization]
        updated = []
        decision = []
        for s in range(4):
            best_p = 0
            best = (metrics[0] + branch[0][s]) & PATH_MASK
            for p in (1, 2, 3):
                candidate = (metrics[p] + branch[p][s]) & PATH_MASK
                if modulo_less(candidate, best):
                    best = candidate
                    best_p = p
            updated.append(best)
            decision.append(best_p)
        self.metrics[polarization] = updated
        return decision

    def _traceback(self, end):
        first = end - TRACE_START
        for polarization in (0, 1):
            state = self._start_state(end, polarization)
            decoded = self.decoded[polarization]
            for n in range(end, first - 1, -1):
                if n < first + BLOCK:
                    decoded[n] = state
                if n > first:
                    state = self.decisions[n][polarization][state]
        for n in range(first, first + BLOCK + 1):
            self.decisions.pop(n, None)

    def _start_state(self, end, polarization):
        """Of the states with the least path metric, the lowest whose path passes the previous
        traceback's start state BLOCK steps back, else the lowest."""
        metrics = self.metrics[polarization]
        least = metrics[modulo_argmin(metrics)]
        tied = [s for s in range(4) if metrics[s] == least]
        start = tied[0]
        previous = self.last_start[polarization]
        if previous is not None:
            for candidate in tied:
                state = candidate
                for n in range(end, end - BLOCK, -1):
                    state = self.decisions[n][polarization][state]
                if state == previous:
                    start = candidate
                    break
        self.last_start[polarization] = start
        return start

    # rotator and output register

    def _output(self, cycle):
        known = cycle > self.unknown_until
        if self.epoch_start is None:
            return ZERO_OUTPUTS if known else UNKNOWN_OUTPUTS
        step = cycle - self.epoch_start - SLICE_LATENCY
        if step < 0:
            return ZERO_OUTPUTS if known else UNKNOWN_OUTPUTS

        valid_out, lag_flag, corr, syms = self.records.pop(step)
        quad = (self.decoded[0].pop(step), self.decoded[1].pop(step))
        if not valid_out:
            return ZERO_OUTPUTS if known else UNKNOWN_OUTPUTS

        slip = 0
        fb_quad = 0
        if self.previous_quad is not None:
            for polarization in (0, 1):
                change = (quad[polarization] - self.previous_quad[polarization]) % 4
                if change and not (corr >> polarization) & 1:
                    slip |= 1 << polarization
                    fb_quad |= change << (2 * polarization)
        self.previous_quad = quad

        rotated = tuple(rotate_symbol(word, quad[0], quad[1]) for word in syms)
        return SliceOutputs(1, lag_flag, rotated, slip, slip, fb_quad, known)


@dataclass
class EnginePort:
    valid: int = 0
    sync: int = 0
    corr: int = 0
    syms: tuple = IDLE_SYMBOLS
    phase: int = 0


IDLE_PORT = EnginePort()


@dataclass
class TopInputs:
    rst_n: int = 1
    pause: int = 0
    engines: list = field(default_factory=lambda: [IDLE_PORT] * SLICES)


@dataclass
class EngineResult:
    fec: SliceOutputs
    feedback: SliceOutputs


# register map
REG_ID = 0x000
REG_PENALTY = 0x010
REG_SEED = 0x014
REG_LAG = 0x018
REG_SLIPS = 0x100
ID_VALUE = 0x43534304


class CscTop:
    """csc_top at its core-domain ports: one step() a core cycle."""

    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.slices = [Slice() for _ in range(SLICES)]
        self.cycle = 0
        self.rst_n_history = deque([0, 0], maxlen=2)
        self.rst_sync_history = deque([0, 0, 0, 0], maxlen=4)
        self.input_history = deque([[IDLE_PORT] * SLICES] * 4, maxlen=4)
        self.output_history = [deque([UNKNOWN_OUTPUTS] * 8, maxlen=8) for _ in range(SLICES)]
        self.counters = [[0, 0, 0] for _ in range(SLICES)]
        self.released = False
        self.low_cycles = 0
        self.settled = False

    # configuration and counter registers

    def write(self, address, data):
        if address == REG_PENALTY:
            self.config.pen1 = data & 0x3FF
            self.config.pen2 = (data >> 16) & 0x3FF
        elif address == REG_SEED:
            self.config.seed_x = data & 0x7F
            self.config.seed_y = (data >> 8) & 0x7F
        elif address == REG_LAG:
            self.config.lag_threshold = data & 0xFFFF
            self.config.lag_window = (data >> 16) & 0x7
            self.config.lag_enable = (data >> 24) & 1
            self.config.pilot_enable = (data >> 25) & 1
        elif REG_SLIPS <= address < REG_SLIPS + 16 * SLICES and address % 16 < 12:
            self.counters[(address - REG_SLIPS) // 16][(address % 16) // 4] = 0

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_PENALTY:
            return self.config.pen1 | (self.config.pen2 << 16)
        if address == REG_SEED:
            return self.config.seed_x | (self.config.seed_y << 8)
        if address == REG_LAG:
            return (self.config.lag_threshold | (self.config.lag_window << 16)
                    | (self.config.lag_enable << 24) | (self.config.pilot_enable << 25))
        if REG_SLIPS <= address < REG_SLIPS + 16 * SLICES and address % 16 < 12:
            return self.counters[(address - REG_SLIPS) // 16][(address % 16) // 4]
        return 0

    def restart(self):
        """Pause line: every slice restarts as after a BIST run."""
        for slice_model in self.slices:
            slice_model.restart()

    def step(self, line):
        # reset synchronizer and pipelines
        rst_sync_n = line.rst_n & self.rst_n_history[-1] & self.rst_n_history[-2]
        top_rst_n = self.rst_sync_history[-1]
        slice_rst_n = self.rst_sync_history[0]
        self.rst_n_history.append(line.rst_n)
        self.rst_sync_history.append(rst_sync_n)

        if line.pause:
            self.restart()

        # slices, fed from the capture register through one spine stage a row
        results = []
        for index, slice_model in enumerate(self.slices):
            row = index // 2
            port = self.input_history[-1 - row][index]
            inputs = SliceInputs(slice_rst_n, port.valid, port.sync, port.corr,
                                 port.syms, port.phase, self.config)
            history = self.output_history[index]
            history.append(slice_model.step(inputs))
            fec = history[-1 - (4 - row)]
            feedback = history[-1 - (7 - row)]
            if not self.settled:
                fec = UNKNOWN_OUTPUTS
                feedback = UNKNOWN_OUTPUTS
            results.append(EngineResult(fec, feedback))
        self.input_history.append(line.engines)

        # slip counters, fed from the slice outputs registered twice, at the row and at the counters
        if not top_rst_n:
            for counts in self.counters:
                counts[:] = [0, 0, 0]
            if self.released:
                self.config = Config()
        else:
            self.released = True
            for index in range(SLICES):
                event = self.output_history[index][-3]
                if not event.known:
                    raise ValueError(f"cycle {self.cycle}: counter input of slice {index} is unknown")
                counts = self.counters[index]
                increments = (event.slip & 1, (event.slip >> 1) & 1, event.lag)
                for kind in range(3):
                    if increments[kind] and counts[kind] < COUNTER_MAX:
                        counts[kind] += 1

        # outputs are defined once rst_n has been low for 16 cycles
        if line.rst_n:
            self.low_cycles = 0
        else:
            self.low_cycles += 1
            if self.low_cycles >= 16:
                self.settled = True

        self.cycle += 1
        return results


# memory BIST

BIST_ADDRESSES = 256
LOG_ENTRIES = 16
FAIL_COUNT_MAX = 0xFFFF
ALL_MACROS = 10
MACRO_SIZES = [(128, 64)] * 8 + [(256, 32)] * 2
FAULT_FIELDS = {"": 4, "a": 4, "n": 4, "t": 5, "c": 8}

# March C- after the first write: (ascending, polarity of the read); each element writes the inverse
MARCH_ELEMENTS = ((True, 0), (True, 1), (False, 0), (False, 1))


class BistUndetermined(Exception):
    """A read compares bits that depend on what the words held before the run."""


@dataclass(frozen=True)
class SramFault:
    kind: str
    slice: int
    macro: int
    fields: tuple


def parse_sram_faults(text):
    """Entries of +sram_fault in the syntax of the SRAM simulation models."""
    faults = []
    for entry in filter(None, text.split(",")):
        kind = entry[0] if entry[0].isalpha() else ""
        values = tuple(int(value) for value in (entry[2:] if kind else entry).split(":"))
        if kind not in FAULT_FIELDS or len(values) != FAULT_FIELDS[kind]:
            raise ValueError(f"cannot read SRAM fault {entry}")
        slice_index, macro = values[:2]
        if not 0 <= slice_index < SLICES or not 0 <= macro <= (ALL_MACROS if kind == "" else ALL_MACROS - 1):
            raise ValueError(f"SRAM fault {entry} names no macro")
        faults.append(SramFault(kind, slice_index, macro, values[2:]))
    return faults


def march_operations():
    """One (background, element, address, write, polarity) a cycle, 5,120 in all."""
    for background in (0, 1):
        for address in range(BIST_ADDRESSES):
            yield background, 0, address, True, 0
        for element, (ascending, polarity) in enumerate(MARCH_ELEMENTS, start=1):
            for step in range(BIST_ADDRESSES):
                address = step if ascending else BIST_ADDRESSES - 1 - step
                yield background, element, address, False, polarity
                yield background, element, address, True, 1 - polarity
        for address in range(BIST_ADDRESSES):
            yield background, 5, address, False, 0


def background_word(background, polarity, address, bits):
    even = polarity ^ (background & address & 1)
    odd = polarity ^ (background & ~address & 1)
    pair = even | (odd << 1)
    return int(format(pair, "02b") * (bits // 2), 2)


class FaultyMacro:
    """One SRAM with its faults. Words are (value, known) pairs, so unknown start contents are tracked."""

    def __init__(self, words, bits, faults, start):
        self.words = words
        self.bits = bits
        self.full = (1 << bits) - 1
        self.value = [0] * words
        self.known = [0] * words
        self.stuck_mask = 0
        self.stuck_value = 0
        self.word_of = list(range(words))
        self.none_word = {}
        self.no_rise = [0] * words
        self.no_fall = [0] * words
        self.couplings = []
        named = set()
        for fault in faults:
            f = fault.fields
            if fault.kind == "":
                self.stuck_mask |= 1 << f[0]
                self.stuck_value = (self.stuck_value & ~(1 << f[0])) | (f[1] << f[0])
            elif fault.kind == "a":
                self.word_of[f[0]] = f[1]
            elif fault.kind == "n":
                self.word_of[f[0]] = None
                self.none_word[f[0]] = self.full if f[1] else 0
            elif fault.kind == "t":
                if f[2]:
                    self.no_rise[f[0]] |= 1 << f[1]
                else:
                    self.no_fall[f[0]] |= 1 << f[1]
                    named.add((f[0], f[1]))
            else:
                self.couplings.append(f)
                named.update({(f[0], f[1]), (f[3], f[4])})

        # A bit that cannot rise stays at the 0 that the model starts it with. Named bits that the
        # functional traffic may have changed take their value from start, or stay unknown.
        for word in range(words):
            self.known[word] = self.no_rise[word]
        for word, bit in named:
            self.known[word] &= ~(1 << bit)
            if start is not None and (word, bit) in start:
                self.known[word] |= 1 << bit
                self.value[word] |= start[(word, bit)] << bit

    def named_bits(self):
        bits = {(f[0], f[1]) for f in self.couplings} | {(f[3], f[4]) for f in self.couplings}
        bits |= {(word, bit) for word in range(self.words) for bit in range(self.bits)
                 if (self.no_fall[word] >> bit) & 1}
        return sorted(bits)

    def access(self, address, write, data):
        word = self.word_of[address]
        if word is None:
            old, old_known = self.none_word[address], self.full
        else:
            old, old_known = self.value[word], self.known[word]
        read = ((old & ~self.stuck_mask) | self.stuck_value, old_known | self.stuck_mask)
        if write and word is not None:
            self._write(word, old, old_known, data)
        return read

    def _write(self, word, old, old_known, data):
        no_rise = self.no_rise[word]
        no_fall = self.no_fall[word]
        value = (data & ~(no_rise & ~old)) | (old & no_fall)
        depends = (no_rise & data) | (no_fall & ~data)
        known = self.full & ~(depends & ~old_known)
        victims = []
        for aggressor_word, aggressor_bit, to, victim_word, victim_bit, victim_value in self.couplings:
            if aggressor_word != word:
                continue
            before = ((old >> aggressor_bit) & 1, (old_known >> aggressor_bit) & 1)
            after = ((value >> aggressor_bit) & 1, (known >> aggressor_bit) & 1)
            if before[1] and after[1]:
                trigger = before[0] != after[0] and after[0] == to
            elif after[1] and after[0] != to:
                trigger = False
            else:
                trigger = None
            if trigger is False:
                continue
            if victim_word == word:
                value, known = self._set_bit(value, known, victim_bit, victim_value, trigger)
            else:
                victims.append((victim_word, victim_bit, victim_value, trigger))
        for victim_word, victim_bit, victim_value, trigger in victims:
            self.value[victim_word], self.known[victim_word] = self._set_bit(
                self.value[victim_word], self.known[victim_word], victim_bit, victim_value, trigger)
        self.value[word] = value
        self.known[word] = known

    @staticmethod
    def _set_bit(value, known, bit, bit_value, trigger):
        mask = 1 << bit
        if trigger:
            return (value & ~mask) | (bit_value << bit), known | mask
        if (known & mask) and ((value >> bit) & 1) == bit_value:
            return value, known
        return value, known & ~mask


def macro_failures(words, bits, macro, faults, start=None):
    """Failing reads of one macro over a run, as {operation index: lowest failing bit}."""
    memory = FaultyMacro(words, bits, faults, start)
    failures = {}
    for index, (background, _, address, write, polarity) in enumerate(march_operations()):
        if address >= words:
            continue
        expected = background_word(background, polarity, address, bits)
        data, known = memory.access(address, write, expected)
        if write:
            continue
        if known != memory.full:
            raise BistUndetermined(f"macro {macro}: operation {index} reads bits {memory.full & ~known:x} "
                                   "that depend on the contents before the run")
        mismatch = data ^ expected
        if mismatch:
            failures[index] = (mismatch & -mismatch).bit_length() - 1
    return failures


def log_word(slice_index, mask, address, bit):
    lowest = (mask & -mask).bit_length() - 1
    return (1 << 31) | (slice_index << 28) | (lowest << 24) | (address << 16) | (bit << 10) | mask


class BistLog:
    """Fail count, log and log_overflow of the controller, fed one cycle of slice reports at a time."""

    def __init__(self):
        self.clear()

    def clear(self):
        """A run start or a core reset. The fabric reset leaves everything as it is."""
        self.fail_count = 0
        self.entries = []
        self.overflow = False
        self.overflow_at_fill = False

    def cycle(self, reports):
        """reports: (slice, mask, address, bit) of the slices that fail this read, in slice order."""
        logged = len(self.entries)
        for slice_index, mask, address, bit in reports:
            self.fail_count = min(FAIL_COUNT_MAX, self.fail_count + bin(mask).count("1"))
            if len(self.entries) < LOG_ENTRIES:
                self.entries.append(log_word(slice_index, mask, address, bit))
            else:
                self.overflow = True
        # The count reaches 16 in this cycle with reports past it, so no read may see the full count alone.
        if logged < LOG_ENTRIES == len(self.entries) and self.overflow:
            self.overflow_at_fill = True

    def status(self, done=True, running=False):
        return ((self.fail_count << 16) | (len(self.entries) << 8) | (int(self.overflow) << 3)
                | (int(running) << 2) | (int(self.fail_count != 0) << 1) | int(done))


@dataclass(frozen=True)
class BistResult:
    status: int
    entries: tuple
    overflow_at_fill: bool
    reports: tuple


def bist_result(failures):
    """Result of a run from {(slice, macro): {operation: lowest failing bit}}."""
    by_operation = {}
    for (slice_index, macro), reads in failures.items():
        for operation, bit in reads.items():
            by_operation.setdefault(operation, {}).setdefault(slice_index, {})[macro] = bit
    operations = list(march_operations())
    log = BistLog()
    reports = []
    for operation in sorted(by_operation):
        address = operations[operation][2]
        cycle = []
        for slice_index in sorted(by_operation[operation]):
            macros = by_operation[operation][slice_index]
            mask = sum(1 << macro for macro in macros)
            cycle.append((slice_index, mask, address, macros[min(macros)]))
        log.cycle(cycle)
        reports.append((operation, tuple(cycle)))
    return BistResult(log.status(), tuple(log.entries), log.overflow_at_fill, tuple(reports))


def bist_outcomes(text, clean=False):
    """Every result that a run with the faults of text can give.

    With clean set, every bit that a fault names starts at 0, as in the SRAM models before any traffic.
    Otherwise the traffic before the run may have left any value in those bits, and each macro is run
    from every combination of them.
    """
    faults = parse_sram_faults(text)
    per_macro = {}
    for fault in faults:
        macros = range(ALL_MACROS) if fault.macro == ALL_MACROS else (fault.macro,)
        for macro in macros:
            per_macro.setdefault((fault.slice, macro), []).append(fault)

    choices = []
    for (slice_index, macro), own in sorted(per_macro.items()):
        words, bits = MACRO_SIZES[macro]
        named = FaultyMacro(words, bits, own, None).named_bits()
        if clean:
            starts = [{position: 0 for position in named}]
        else:
            starts = [dict(zip(named, values)) for values in product((0, 1), repeat=len(named))]
        alternatives = []
        for start in starts:
            reads = macro_failures(words, bits, macro, own, start)
            if reads not in alternatives:
                alternatives.append(reads)
        choices.append([((slice_index, macro), reads) for reads in alternatives])

    outcomes = []
    for combination in product(*choices):
        result = bist_result(dict(combination))
        if result not in outcomes:
            outcomes.append(result)
    return outcomes
