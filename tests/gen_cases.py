#!/usr/bin/env python3
"""Writes tests/cases/NAME.{in,out,reg,cnt}.hex and bist_results.txt from the reference model.

A case with register writes during traffic also gets NAME.live.hex.

Usage: python3 tests/gen_cases.py [NAME ...], with bist_results as the name of the BIST results.
"""

import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from csc_model import (CscTop, Config, EnginePort, IDLE_PORT, LANES, LOG_ENTRIES, SLICES,  # noqa: E402
                       TopInputs, REG_LAG, REG_PENALTY, REG_SEED, bist_outcomes, join_symbol, rotate, split_symbol)

CASE_DIR = Path(__file__).resolve().parent / "cases"
DESIGN = Path(__file__).resolve().parent.parent / "design.json"
BIST_RESULTS = CASE_DIR / "bist_results.txt"

RESET_LINES = 20
TRAFFIC_START = RESET_LINES + 300
DRAIN = 280
FEC_LATENCY = 263
FEEDBACK_LATENCY = 266
SYNC_SPACING = 127 * 8
DATA_LEVELS = (-96, -32, 32, 96)

IN_DIGITS = 561
OUT_DIGITS = 532


# PRBS7 pilot table, written out apart from the model

def pilot_table(seed):
    state = seed & 0x7F
    table = []
    for _ in range(127):
        bits = []
        for _ in range(2):
            bit = ((state >> 6) ^ (state >> 5)) & 1
            state = ((state << 1) | bit) & 0x7F
            bits.append(bit)
        table.append((1 - 2 * bits[0], 1 - 2 * bits[1]))
    return table


def clip(value):
    return max(-127, min(127, value))


class Engine:
    """CPR engine: transmitted stream, quadrant ambiguity, slips, lag slips and gaps."""

    def __init__(self, rng, config, offset=(0, 0), first_pilot=0, pilot_amplitude=96,
                 symbol_noise=4, phase_noise=3, wander=True, fill=1.0, gap_after_pilot=0.0,
                 junk=False, walk=(-1, 0, 0, 1), lead=None, gaps=None):
        self.rng = rng
        self.pilots = (pilot_table(config.seed_x), pilot_table(config.seed_y))
        self.reseed_at = None
        self.new_pilots = None
        self.pilot_amplitude = pilot_amplitude
        self.symbol_noise = symbol_noise
        self.phase_noise = phase_noise
        self.wander = wander
        self.fill = fill
        self.gap_after_pilot = gap_after_pilot
        self.junk = junk
        self.walk = walk
        self.gaps = gaps or {}

        self.index = 64 * first_pilot
        self.quadrant = list(offset)
        self.phase_base = [rng.randrange(1024), rng.randrange(1024)]
        self.valid_count = 0
        self.first_sync = ((127 - first_pilot) % 127) * 8
        if lead is not None:
            # the stream starts lead valid cycles before pilot 0 of a sequence
            self.index = 64 * 127 - 8 * lead
            self.first_sync = lead
        self.gap_left = 0

        # scenario, keyed by valid cycle count (gaps too, as idle cycles after that valid cycle)
        self.slips = {}
        self.lags = {}
        self.strays = {}
        self.phase_steps = {}

        # symbols set by the case, keyed by stream index
        self.fixed = {}

        # closed loop
        self.reactions = []
        self.default_reaction = None
        self.pending = []
        self.reports = []

        self.sent = {}
        self.count_cycles = []

    def reseed(self, pilot, seed_x, seed_y):
        """Pilots from new seeds from stream pilot number pilot on, a multiple of 127."""
        self.reseed_at = pilot
        self.new_pilots = (pilot_table(seed_x), pilot_table(seed_y))

    def transmit(self, index):
        if index in self.fixed:
            return self.fixed[index]
        if index % 64 == 0:
            number = index // 64
            tables = self.pilots
            if self.reseed_at is not None and number >= self.reseed_at:
                tables = self.new_pilots
            x = tables[0][number % 127]
            y = tables[1][number % 127]
            amplitude = self.pilot_amplitude
            return (x[0] * amplitude, x[1] * amplitude, y[0] * amplitude, y[1] * amplitude)
        return self.random_data()

    def random_data(self):
        return tuple(self.rng.choice(DATA_LEVELS) for _ in range(4))

    def receive(self, tx):
        components = []
        for polarization in (0, 1):
            i, q = rotate(tx[2 * polarization], tx[2 * polarization + 1], (-self.quadrant[polarization]) % 4)
            noise = self.symbol_noise
            components.append(clip(i + self.rng.randint(-noise, noise)))
            components.append(clip(q + self.rng.randint(-noise, noise)))
        return join_symbol(*components)

    def junk_port(self):
        rng = self.rng
        return EnginePort(0, rng.randrange(2), rng.randrange(4),
                          tuple(rng.getrandbits(32) for _ in range(LANES)), rng.getrandbits(20))

    def cycle(self, cycle):
        rng = self.rng
        gap = False
        if self.gap_left:
            self.gap_left -= 1
            gap = True
        elif self.fill < 1.0 and rng.random() > self.fill:
            gap = True
        if gap:
            return self.junk_port() if self.junk else IDLE_PORT

        count = self.valid_count
        self.valid_count += 1
        self.count_cycles.append(cycle)
        corr = self.strays.get(count, 0)

        # corrections that the CPR takes out of its estimate
        for entry in list(self.pending):
            ready, polarization, step = entry
            if ready <= cycle and not (corr >> polarization) & 1:
                self.quadrant[polarization] = (self.quadrant[polarization] - step) % 4
                corr |= 1 << polarization
                self.pending.remove(entry)

        # injected slips
        for polarization, step in self.slips.get(count, ()):
            self.quadrant[polarization] = (self.quadrant[polarization] + step) % 4

        # symbols, with one lag slip at most in the cycle
        lag = self.lags.get(count)
        words = []
        sent = []
        pilot_seen = False
        for lane in range(LANES):
            if lag is not None and lag[0] == lane:
                if lag[1] == "drop":
                    self.index += 1
                    tx = self.transmit(self.index)
                    self.index += 1
                else:
                    tx = self.random_data()
            else:
                tx = self.transmit(self.index)
                self.index += 1
            if (self.index - 1) % 64 == 0:
                pilot_seen = True
            sent.append(tx)
            words.append(self.receive(tx))
        self.sent[cycle] = sent

        # phase estimate, with steps of the estimate alone (the symbols do not turn)
        for polarization, lsb in self.phase_steps.get(count, ()):
            self.phase_base[polarization] += lsb
        phase = 0
        for polarization in (0, 1):
            if self.wander:
                self.phase_base[polarization] += rng.choice(self.walk)
            noise = rng.randint(-self.phase_noise, self.phase_noise)
            value = (256 * self.quadrant[polarization] + self.phase_base[polarization] + noise) % 1024
            phase |= value << (10 * polarization)

        sync = int(count >= self.first_sync and (count - self.first_sync) % SYNC_SPACING == 0)
        if pilot_seen and self.gap_after_pilot and rng.random() < self.gap_after_pilot:
            self.gap_left = rng.randint(1, 3)
        if count in self.gaps:
            self.gap_left = self.gaps[count]
        return EnginePort(1, sync, corr, tuple(words), phase)

    def observe(self, cycle, feedback):
        for polarization in (0, 1):
            if not (feedback.fb_slip >> polarization) & 1:
                continue
            step = (feedback.fb_quad >> (2 * polarization)) & 3
            self.reports.append((cycle, polarization, step))
            reaction = self.reactions.pop(0) if self.reactions else self.default_reaction
            if reaction is not None:
                self.pending.append((cycle + reaction, polarization, step))


class Case:
    def __init__(self, name, seed, length):
        self.name = name
        self.rng = random.Random(seed)
        self.length = length
        self.config = Config()
        self.writes = []
        self.reset_low = set(range(RESET_LINES))
        self.pauses = set()
        self.segments = [[] for _ in range(SLICES)]
        self.notes = []
        self.live = []
        self.stopped = set()
        self.check = None
        self.plan = {}

    def write(self, address, data):
        self.writes.append((address, data))
        CscTop(self.config).write(address, data)

    def write_at(self, line, address, data):
        """A register write that the bench starts on this line, with every engine idle around it."""
        self.live.append((line, address, data))

    def stop(self, start, end):
        """Every engine idle on lines start to end - 1. The streams resume where they stopped."""
        self.stopped.update(range(start, end))

    def engine(self, index, start, end, **options):
        engine = Engine(self.rng, self.config, **options)
        self.segments[index].append((start, end, engine))
        return engine

    def line(self, cycle):
        ports = []
        for segments in self.segments:
            port = IDLE_PORT
            for start, end, engine in segments:
                if start <= cycle < end and cycle not in self.stopped:
                    port = engine.cycle(cycle)
            ports.append(port)
        return TopInputs(0 if cycle in self.reset_low else 1, 1 if cycle in self.pauses else 0, ports)

    def observe(self, cycle, results):
        for index, segments in enumerate(self.segments):
            for start, end, engine in segments:
                if start <= cycle < end + FEEDBACK_LATENCY + 1:
                    engine.observe(cycle, results[index].feedback)


# vector formats

def pack_inputs(line):
    valid = sync = corr = phase = syms = 0
    for index, port in enumerate(line.engines):
        valid |= port.valid << index
        sync |= port.sync << index
        corr |= port.corr << (2 * index)
        phase |= port.phase << (20 * index)
        for lane, word in enumerate(port.syms):
            syms |= word << (256 * index + 32 * lane)
    word = ((line.pause << 2243) | (line.rst_n << 2240) | (valid << 2232) | (sync << 2224)
            | (corr << 2208) | (phase << 2048) | syms)
    return format(word, f"0{IN_DIGITS}x")


def pack_outputs(results):
    valid = lag = slip = fb_slip = fb_quad = syms = 0
    unknown = 0
    for index, result in enumerate(results):
        fec = result.fec
        feedback = result.feedback
        valid |= fec.valid << index
        lag |= fec.lag << index
        slip |= fec.slip << (2 * index)
        fb_slip |= feedback.fb_slip << (2 * index)
        fb_quad |= feedback.fb_quad << (4 * index)
        for lane, word in enumerate(fec.syms):
            syms |= word << (256 * index + 32 * lane)
        if not fec.known:
            unknown |= ((1 << 2120) | (1 << 2112)) << index
            unknown |= 3 << (2096 + 2 * index)
            unknown |= ((1 << 256) - 1) << (256 * index)
        if not feedback.known:
            unknown |= 3 << (2080 + 2 * index)
            unknown |= 0xF << (2048 + 4 * index)
    word = ((valid << 2120) | (lag << 2112) | (slip << 2096) | (fb_slip << 2080)
            | (fb_quad << 2048) | syms)
    text = format(word, f"0{OUT_DIGITS}x")
    if unknown:
        mask = format(unknown, f"0{OUT_DIGITS}x")
        text = "".join("x" if m != "0" else v for v, m in zip(text, mask))
    return text


# case run and checks

LIVE_BEFORE = 4
LIVE_AFTER = 36


def run(case):
    top = CscTop()
    for address, data in case.writes:
        top.write(address, data)
    live = sorted(case.live)

    in_lines = []
    out_lines = []
    history = []
    inputs = []
    for cycle in range(case.length):
        line = case.line(cycle)
        for at, address, data in live:
            if at == cycle:
                top.write(address, data)
        results = top.step(line)
        case.observe(cycle, results)
        in_lines.append(pack_inputs(line))
        out_lines.append(pack_outputs(results))
        history.append(results)
        inputs.append(line)

    check_live_gaps(case, live, inputs)
    counters = [list(counts) for counts in top.counters]

    # The bench reads the counters after the last line, so no slip may still be in flight.
    idle = TopInputs(line.rst_n, 0, [IDLE_PORT] * SLICES)
    for _ in range(400):
        tail = top.step(idle)
        if any(r.fec.slip or r.fec.lag or r.feedback.fb_slip for r in tail):
            raise RuntimeError(f"{case.name}: a slip is still in flight after the last line")
    if top.counters != counters:
        raise RuntimeError(f"{case.name}: counters change after the last line")

    summarize(case, history, counters)
    if case.check is not None:
        case.check(case, history, counters)

    CASE_DIR.mkdir(parents=True, exist_ok=True)
    base = CASE_DIR / case.name
    (base.with_suffix(".in.hex")).write_text("\n".join(in_lines) + "\n")
    (base.with_suffix(".out.hex")).write_text("\n".join(out_lines) + "\n")
    register_lines = [f"{address:08x} {data:08x}" for address, data in case.writes]
    register_lines.append("ffffffff ffffffff")
    (base.with_suffix(".reg.hex")).write_text("\n".join(register_lines) + "\n")
    counter_lines = [f"{value:08x}" for counts in counters for value in counts]
    (base.with_suffix(".cnt.hex")).write_text("\n".join(counter_lines) + "\n")
    if live:
        live_lines = [f"{at:08x} {address:08x} {data:08x}" for at, address, data in live]
        live_lines.append("ffffffff ffffffff ffffffff")
        (base.with_suffix(".live.hex")).write_text("\n".join(live_lines) + "\n")


def check_live_gaps(case, live, inputs):
    # The bench starts the AHB write on its line, and the write needs up to about 25 core cycles to
    # reach the slices, so the model's immediate write matches only with no traffic around it.
    for at, address, data in live:
        window = range(at - LIVE_BEFORE, at + LIVE_AFTER)
        if window.start < 0 or window.stop > len(inputs):
            raise RuntimeError(f"{case.name}: write {address:03x} on line {at} is too close to the case's ends")
        for cycle in window:
            line = inputs[cycle]
            busy = [index for index, port in enumerate(line.engines) if port.valid]
            if busy or not line.rst_n or line.pause:
                raise RuntimeError(f"{case.name}: write {address:03x} on line {at}, but line {cycle} has "
                                   f"valid engines {busy}, rst_n {line.rst_n}, pause {line.pause}")


def summarize(case, history, counters):
    print(f"case {case.name}: {case.length} lines, writes "
          + (", ".join(f"{a:03x}={d:08x}" for a, d in case.writes) or "none")
          + "".join(f", line {line} {a:03x}={d:08x}" for line, a, d in sorted(case.live)))
    valid_lines = [cycle for cycle, results in enumerate(history) if any(r.fec.valid for r in results)]
    if valid_lines:
        print(f"  FEC valid: first line {valid_lines[0]}, last line {valid_lines[-1]}, "
              f"{len(valid_lines)} lines")
    for index in range(SLICES):
        lines = [cycle for cycle, results in enumerate(history) if results[index].fec.valid]
        slips = [(cycle, results[index].fec.slip) for cycle, results in enumerate(history)
                 if results[index].fec.slip]
        lags = [cycle for cycle, results in enumerate(history) if results[index].fec.lag]
        feedback = [(cycle, results[index].feedback.fb_slip, results[index].feedback.fb_quad)
                    for cycle, results in enumerate(history) if results[index].feedback.fb_slip]
        errors = symbol_errors(case, history, index)
        span = f"{lines[0]}..{lines[-1]} ({len(lines)})" if lines else "none"
        print(f"  engine {index}: valid {span}, slips {slips}, lags {lags}, feedback {feedback}, "
              f"counters {counters[index]}, symbol errors {errors}")
    for note in case.notes:
        print(f"  {note}")


def symbol_errors(case, history, index):
    """Valid output cycles whose symbols are not the transmitted ones within the noise."""
    errors = []
    for start, end, engine in case.segments[index]:
        errors += wrong_outputs(engine, history, index)
    if len(errors) > 6:
        return f"{len(errors)} cycles from {errors[0]} to {errors[-1]}"
    return errors


def wrong_outputs(engine, history, index):
    wrong = []
    bound = engine.symbol_noise
    for cycle, sent in engine.sent.items():
        out_cycle = cycle + FEC_LATENCY
        if out_cycle >= len(history):
            continue
        fec = history[out_cycle][index].fec
        if not fec.valid:
            continue
        for word, tx in zip(fec.syms, sent):
            received = split_symbol(word)
            expected = tuple(clip(value) for value in tx)
            if any(abs(r - t) > bound for r, t in zip(received, expected)):
                wrong.append(cycle)
                break
    return wrong


# expectations of the newer cases

def missing_outputs(engine, history, index):
    """CPR cycles of a synced engine whose FEC output is not valid."""
    return [cycle for cycle in engine.sent
            if cycle + FEC_LATENCY < len(history) and not history[cycle + FEC_LATENCY][index].fec.valid]


def ones(value):
    return bin(value).count("1")


def flag_totals(history):
    """Slip flag bits, feedback pulse bits and lag flags over every engine."""
    slips = pulses = lags = 0
    for results in history:
        for result in results:
            slips += ones(result.fec.slip)
            pulses += ones(result.feedback.fb_slip)
            lags += result.fec.lag
    return slips, pulses, lags


def counted(counters):
    return [sum(counts[kind] for counts in counters) for kind in range(3)]


def expect(case, figures, problems):
    print(f"  check {case.name}: {figures}")
    if problems:
        raise RuntimeError(f"{case.name}: expectation not met: " + "; ".join(problems))


def clean_problems(wrong, missing, slips, pulses, lags, counts):
    problems = []
    if wrong:
        problems.append(f"{wrong} wrong outputs")
    if missing:
        problems.append(f"{missing} valid inputs without a valid output")
    if slips or pulses or lags:
        problems.append(f"{slips} slip flags, {pulses} feedback pulses, {lags} lag flags without an injected slip")
    if any(counts):
        problems.append(f"counted X/Y/lag {counts}")
    return problems


def acquisition_outputs(case, history):
    """Wrong outputs of the sync cycles and of the others, missing outputs from the sync cycle on, and
    valid outputs before it."""
    sync_wrong = later_wrong = missing = early = 0
    for index in range(SLICES):
        for _, _, engine in case.segments[index]:
            sync_cycle = engine.count_cycles[engine.first_sync]
            wrong = wrong_outputs(engine, history, index)
            sync_wrong += sync_cycle in wrong
            later_wrong += len(wrong) - (sync_cycle in wrong)
            missing += sum(cycle >= sync_cycle for cycle in missing_outputs(engine, history, index))
            early += sum(cycle < sync_cycle and history[cycle + FEC_LATENCY][index].fec.valid
                         for cycle in engine.sent)
    return sync_wrong, later_wrong, missing, early


def check_gap_acquire(case, history, counters):
    first_wrong, later_wrong, missing, _ = acquisition_outputs(case, history)
    slips, pulses, lags = flag_totals(history)
    counts = counted(counters)
    acquisitions = sum(len(segments) for segments in case.segments)
    expect(case, f"{acquisitions} acquisitions, wrong outputs {first_wrong} of the sync cycles and "
                 f"{later_wrong} others, missing outputs {missing}, slip flags {slips}, feedback pulses "
                 f"{pulses}, lag flags {lags}, counted X/Y/lag {counts}",
           clean_problems(first_wrong + later_wrong, missing, slips, pulses, lags, counts))


def check_corr_acquire(case, history, counters):
    sync_wrong, later_wrong, missing, early = acquisition_outputs(case, history)
    slips, pulses, lags = flag_totals(history)
    counts = counted(counters)
    acquisitions = sum(len(segments) for segments in case.segments)
    problems = clean_problems(sync_wrong + later_wrong, missing, slips, pulses, lags, counts)
    if early:
        problems.append(f"{early} valid outputs before the sync")
    expect(case, f"{acquisitions} acquisitions, wrong outputs {sync_wrong} of the marked sync cycles and "
                 f"{later_wrong} others, missing outputs {missing}, outputs before the sync {early}, slip flags "
                 f"{slips}, feedback pulses {pulses}, lag flags {lags}, counted X/Y/lag {counts}", problems)


def rotations(word, tx):
    """Quadrant q of each polarization with word = tx * j^q exactly, None where there is none."""
    received = split_symbol(word)
    found = []
    for polarization in (0, 1):
        pair = received[2 * polarization:2 * polarization + 2]
        quadrants = [q for q in range(4) if rotate(tx[2 * polarization], tx[2 * polarization + 1], q) == pair]
        found.append(quadrants[0] if len(quadrants) == 1 else None)
    return tuple(found)


def check_no_pilots(case, history, counters):
    # Without pilot costs the absolute quadrant is free, so each polarization keeps the rotation
    # of its first output against the transmitted symbols, and only injected slips are flagged.
    injected = rotated = broken = missing_flags = false_flags = wrong_steps = 0
    problems = []
    for index in range(SLICES):
        (_, _, engine), = case.segments[index]
        expected_slips = {}
        expected_steps = {}
        for count, plan in engine.slips.items():
            cycle = engine.count_cycles[count]
            for polarization, step in plan:
                injected += 1
                expected_slips[cycle + FEC_LATENCY] = expected_slips.get(cycle + FEC_LATENCY, 0) | 1 << polarization
                expected_steps[cycle + FEEDBACK_LATENCY] = (expected_steps.get(cycle + FEEDBACK_LATENCY, 0)
                                                            | step << (2 * polarization))

        first = None
        for cycle, sent in engine.sent.items():
            fec = history[cycle + FEC_LATENCY][index].fec
            if not fec.valid:
                continue
            found = {rotations(word, tx) for word, tx in zip(fec.syms, sent)}
            if len(found) != 1 or None in next(iter(found)):
                broken += 1
                continue
            found = found.pop()
            if first is None:
                first = found
            rotated += found != first

        slips = {}
        steps = {}
        for cycle, results in enumerate(history):
            if results[index].fec.slip:
                slips[cycle] = results[index].fec.slip
            if results[index].feedback.fb_slip:
                steps[cycle] = results[index].feedback.fb_quad
        for cycle in set(slips) | set(expected_slips):
            missing_flags += ones(expected_slips.get(cycle, 0) & ~slips.get(cycle, 0))
            false_flags += ones(slips.get(cycle, 0) & ~expected_slips.get(cycle, 0))
        for cycle in set(steps) | set(expected_steps):
            wrong_steps += steps.get(cycle) != expected_steps.get(cycle)

        x_slips = sum(polarization == 0 for plan in engine.slips.values() for polarization, _ in plan)
        expected_counts = [x_slips, sum(map(len, engine.slips.values())) - x_slips, 0]
        if counters[index] != expected_counts:
            problems.append(f"engine {index} counted {counters[index]}, expected {expected_counts}")

    lags = flag_totals(history)[2]
    expect(case, f"{injected} slips injected, flags missing {missing_flags}, false flags {false_flags}, "
                 f"feedback cycles wrong {wrong_steps}, outputs rotated against the engine's first {rotated}, "
                 f"outputs not a rotation {broken}, lag flags {lags}, counted X/Y/lag {counted(counters)}",
           problems + [f"{name} {value}" for name, value in (
               ("missing flags", missing_flags), ("false flags", false_flags), ("wrong feedback cycles", wrong_steps),
               ("rotated outputs", rotated), ("outputs not a rotation", broken), ("lag flags", lags)) if value])


def check_live_seed(case, history, counters):
    wrong = missing = later = 0
    for index in range(SLICES):
        (_, _, engine), = case.segments[index]
        wrong += len(wrong_outputs(engine, history, index))
        missing += len(missing_outputs(engine, history, index))
        restart = engine.count_cycles[SYNC_SPACING]
        later += sum(1 for cycle in engine.sent if restart <= cycle and cycle + FEC_LATENCY < len(history))
    slips, pulses, lags = flag_totals(history)
    counts = counted(counters)
    expect(case, f"outputs from the new seeds {later}, wrong outputs {wrong}, missing outputs {missing}, "
                 f"slip flags {slips}, feedback pulses {pulses}, lag flags {lags}, counted X/Y/lag {counts}",
           clean_problems(wrong, missing, slips, pulses, lags, counts))


def check_live_window(case, history, counters):
    wrong = missing = found = 0
    problems = []
    for index in range(SLICES):
        (_, _, engine), = case.segments[index]
        wrong += len(wrong_outputs(engine, history, index))
        missing += len(missing_outputs(engine, history, index))

        # The running window ends at the first pilot after the gap and every second pilot after
        # that. The lag must be taken at one of the first two window ends that see a moved pilot.
        last_pilot = case.plan[index]
        (drop, (lane, _)), = engine.lags.items()
        moved = (8 * drop + lane) // 64 + 1
        first_end = moved + (moved - last_pilot - 1) % 2
        allowed = [engine.count_cycles[8 * pilot] + FEC_LATENCY for pilot in (first_end, first_end + 2)]
        flags = [cycle for cycle, results in enumerate(history) if results[index].fec.lag]
        if len(flags) == 1 and flags[0] in allowed:
            found += 1
        else:
            problems.append(f"engine {index} lag flags on lines {flags}, expected one on line {allowed[0]} "
                            f"or {allowed[1]}")
        if counters[index][2] != 1:
            problems.append(f"engine {index} counted {counters[index][2]} lags")
    slips, pulses, lags = flag_totals(history)
    counts = counted(counters)
    expect(case, f"lags found in time {found} of {SLICES}, lag flags {lags}, wrong outputs {wrong}, missing "
                 f"outputs {missing}, slip flags {slips}, feedback pulses {pulses}, counted X/Y/lag {counts}",
           problems + clean_problems(wrong, missing, slips, pulses, 0, counts[:2] + [0]))


# cases

def schedule_slips(case, engine, plan):
    for count, polarization, step in plan:
        engine.slips.setdefault(count, []).append((polarization, step))


def random_offset(rng):
    return (rng.randrange(4), rng.randrange(4))


def case_workload():
    case = Case("workload", 101, 2600)
    end = 2600
    for index in range(SLICES):
        case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng))
    return case


def case_slips():
    case = Case("slips", 102, 1600)
    end = TRAFFIC_START + 1000
    plans = [
        [(150, 0, 1), (420, 1, 3), (700, 0, 2)],
        [(180, 1, 1), (460, 0, 3)],
        [(200, 0, 3), (480, 1, 2)],
        [(220, 1, 1), (500, 1, 1), (760, 0, 1)],
        [(240, 0, 2), (520, 0, 2)],
        [(260, 1, 3), (540, 0, 1)],
        [(300, 0, 1), (300, 1, 3), (620, 0, 3)],
        [(340, 1, 2), (650, 0, 1), (660, 1, 1)],
    ]
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng))
        schedule_slips(case, engine, plans[index])
    return case


def case_lag():
    case = Case("lag", 103, 1820)
    case.write(REG_SEED, 0x2A | (0x4B << 8))
    case.write(REG_LAG, 300 | (2 << 16) | (1 << 24) | (1 << 25))
    end = TRAFFIC_START + 1200

    # Windows of 4 pilots end at valid cycles 32k + 24. An event placed just after a window end
    # is seen by the next full window. One pilot can raise A(+1) - A(0) by 288 at most, below
    # the threshold of 300, so only a window that adds up all its pilots finds the lag.
    # Every engine carries one net dropped symbol when in_sync is repeated at valid cycle 1016,
    # so its pilot then sits in lane 7 of the cycle before the marked one. An insert after that
    # undoes the drop.
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng))
        windows = (6, 33) if index % 2 == 0 else (6, 17, 26, 33)
        kinds = ("drop", "insert") if index % 2 == 0 else ("insert", "drop", "drop", "insert")
        for window, kind in zip(windows, kinds):
            engine.lags[32 * window + 26 + index % 5] = (case.rng.randrange(LANES), kind)
        if index in (1, 4, 6):
            schedule_slips(case, engine, [(420, index % 2, 1), (800, 1 - index % 2, 3)])
    case.notes.append("lag events at valid cycles 218..222, 570..574, 858..862 and 1082..1086, "
                      "in_sync repeated at valid cycle 1016")
    return case


def case_gaps():
    case = Case("gaps", 104, 1540)
    case.write(REG_SEED, 0x3A | (0x11 << 8))
    end = TRAFFIC_START + 940
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng),
                             fill=0.935, junk=True)
        schedule_slips(case, engine, [(150 + 37 * index, index % 2, 1 + index % 3),
                                      (500 + 23 * index, 1 - index % 2, 3)])
    return case


def case_echo():
    case = Case("echo", 105, 1700)
    end = TRAFFIC_START + 1100
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng))
        delays = [case.rng.randint(1, 48) for _ in range(4)]
        if index == 1:
            # the first report is ignored, the second taken out
            schedule_slips(case, engine, [(120, 0, 1), (420, 0, 3)])
            engine.reactions = [None, delays[0]]
        elif index == 3:
            schedule_slips(case, engine, [(140, 1, 2)])
            engine.reactions = [delays[0]]
            engine.strays[700] = 1
        else:
            polarization = index % 2
            schedule_slips(case, engine, [(100 + 20 * index, polarization, 1 + index % 3),
                                          (480 + 20 * index, 1 - polarization, 3 - index % 3)])
            engine.reactions = delays[:2]
    case.notes.append("engine 1 ignores its first report, engine 3 carries a stray X marker at valid cycle 700")
    return case


def case_extremes():
    case = Case("extremes", 106, 1480)
    case.write(REG_PENALTY, 1023 | (1023 << 16))
    end = TRAFFIC_START + 880
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng),
                             pilot_amplitude=127, gap_after_pilot=0.6, junk=(index % 2 == 1))
        schedule_slips(case, engine, [(160 + 29 * index, index % 2, 1 + index % 3),
                                      (480 + 17 * index, 1 - index % 2, 2)])
    return case


def case_acquire():
    case = Case("acquire", 107, 1600)
    end = TRAFFIC_START + 1000
    late = {5: 87, 6: 107}
    for index in range(SLICES):
        offset = (index % 4, (3 - index) % 4)
        engine = case.engine(index, TRAFFIC_START, end, offset=offset, first_pilot=late.get(index, 0))
        schedule_slips(case, engine, [(620 + 8 * index, index % 2, 1)])
    case.notes.append("initial offsets (X, Y) = (e % 4, (3 - e) % 4); engines 5 and 6 sync after 320 and 160 valid cycles")
    return case


def reset_case(name, seed, length, reset_at, restart_at, end):
    case = Case(name, seed, length)
    case.reset_low |= set(range(reset_at, reset_at + 20))
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, restart_at - 12, offset=random_offset(case.rng))
        schedule_slips(case, engine, [(200 + 20 * index, index % 2, 1 + index % 3)])
        engine = case.engine(index, restart_at, end, offset=random_offset(case.rng))
        schedule_slips(case, engine, [(250 + 20 * index, 1 - index % 2, 3 - index % 3)])
    case.notes.append(f"rst_n low on lines {reset_at}..{reset_at + 19}, new traffic with in_sync from line {restart_at}")
    return case


def case_core_reset():
    case = Case("core_reset", 108, 1760)
    reset_at = 900
    rise = reset_at + 20
    restart_at = rise + 60
    end = 1480
    case.reset_low |= set(range(reset_at, rise))

    # The slices of row r take CPR cycle rise + 5 - r as step 0. Traffic runs across the release.
    # The west engine's in_sync comes one cycle before that step and must be dropped, which keeps
    # the engine unsynced until its stream restarts. The east engine's in_sync comes on step 0.
    for index in range(SLICES):
        row = index // 2
        engine = case.engine(index, TRAFFIC_START, rise - 16, offset=random_offset(case.rng))
        schedule_slips(case, engine, [(200 + 20 * index, index % 2, 1 + index % 3)])
        sync_line = rise + 4 - row + index % 2
        if index % 2 == 0:
            case.engine(index, sync_line - 16, rise + 40, offset=random_offset(case.rng), first_pilot=125)
            engine = case.engine(index, restart_at, end, offset=random_offset(case.rng))
        else:
            engine = case.engine(index, sync_line - 16, end, offset=random_offset(case.rng), first_pilot=125)
        schedule_slips(case, engine, [(250 + 20 * index, 1 - index % 2, 3 - index % 3)])
    case.notes.append(f"rst_n low on lines {reset_at}..{rise - 1}, traffic across the release with in_sync on "
                      f"lines {rise + 1}..{rise + 5}, west engines restart with in_sync on line {restart_at}")
    return case


def case_both_resets():
    return reset_case("both_resets", 110, 1700, 860, 920, 1420)


def case_fabric_reset():
    case = Case("fabric_reset", 109, 1300)
    end = TRAFFIC_START + 700
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(case.rng))
        schedule_slips(case, engine, [(200 + 30 * index, index % 2, 1 + index % 3)])
    return case


def case_bist():
    case = Case("bist", 111, 2100)
    first_end = TRAFFIC_START + 400
    pause = first_end + 310
    second = pause + 310
    case.pauses.add(pause)
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, first_end, offset=random_offset(case.rng))
        schedule_slips(case, engine, [(150 + 10 * index, index % 2, 1)])
        offset = tuple((q + 1 + index % 3) % 4 for q in engine.quadrant)
        case.engine(index, second, second + 470, offset=offset, symbol_noise=0, phase_noise=0, wander=False)
    case.notes.append(f"pause line {pause}, second traffic from line {second} on a clean channel")
    return case


def case_boundary():
    case = Case("boundary", 112, 1700)
    case.write(REG_PENALTY, 0)
    end = TRAFFIC_START + 1080

    # Each excursion moves one phase estimate to a decision boundary of d(k) and back before the
    # next pilot, so the trellis meets exact ties that only the tie rule settles. The tie rule
    # depends on the state, so a slip between the two rounds repeats them one state higher.
    excursions = ((128, -128), (-128, 128), (384, -384), (-384, 384), (256, -128), (-256, 128))
    for index in range(SLICES):
        offset = (index % 4, (index // 2 + index) % 4)
        engine = case.engine(index, TRAFFIC_START, end, offset=offset, phase_noise=0, wander=False)
        count = 98
        for round_index in range(2):
            for polarization in (0, 1):
                for first, second in excursions:
                    engine.phase_steps.setdefault(count, []).append((polarization, first))
                    engine.phase_steps.setdefault(count + 3, []).append((polarization, second))
                    count += 24 + 8 * (index % 2)
            if round_index == 0:
                schedule_slips(case, engine, [(count - 4, 0, 1), (count - 4, 1, 1)])

        # X enters state 2 from state 1 at steps of every residue modulo 4
        x_state = (offset[0] + 1) % 4
        if x_state != 1:
            schedule_slips(case, engine, [(count, 0, (1 - x_state) % 4)])
        for entry in range(4):
            schedule_slips(case, engine, [(count + 40 + 49 * entry, 0, 1), (count + 64 + 49 * entry, 0, 3)])
    case.notes.append("penalties 0, phase excursions of 128 to 384 LSB between pilots on both polarizations")
    return case


def case_pilot_ties():
    case = Case("pilot_ties", 113, 1400)
    case.write(REG_PENALTY, 0)
    case.write(REG_LAG, 512 | (4 << 16) | (1 << 25))
    end = TRAFFIC_START + 800

    # With pilots of amplitude 8 a neighbouring state costs 16 more. Each Y excursion of 128 LSB
    # spans one pilot step and ties the path through the neighbour on phase alone, so that pilot
    # keeps the decoded path, and the tie rule would otherwise take the neighbour. Lag tracking is
    # off, because such small pilots lose A(0) to both sides in every window.
    for index in range(SLICES):
        offset = ((index * 3) % 4, 1 + index % 3)
        engine = case.engine(index, TRAFFIC_START, end, offset=offset, pilot_amplitude=8,
                             symbol_noise=0, phase_noise=0, wander=False)
        for pilot in range(6, 96, 3):
            step = -128 if (pilot // 3 + index) % 4 else 128
            start = 8 * pilot - (pilot + index) % 2
            engine.phase_steps.setdefault(start, []).append((1, step))
            engine.phase_steps.setdefault(8 * pilot + 2, []).append((1, -step))
    case.notes.append("penalties 0, lag tracking off, Y excursions of 128 LSB across every third pilot")
    return case


def spread(total, count):
    return [total // count + (1 if number < total % count else 0) for number in range(count)]


def lag_neighbours(rng, total, count, x_metric):
    """Symbols whose |I| + |Q| over both polarizations add up to total, with x_metric on X."""
    symbols = []
    for share in spread(total, count):
        y_metric = share - x_metric
        parts = (x_metric - x_metric // 2, x_metric // 2, y_metric - y_metric // 2, y_metric // 2)
        symbols.append(tuple(value if rng.randrange(2) else -value for value in parts))
    return symbols


def along_pilots(pilots, total, x_metric):
    """The same sums, each symbol in its pilot's direction so that its pilot costs are right."""
    symbols = []
    for share, (x, y) in zip(spread(total, len(pilots)), pilots):
        y_metric = share - x_metric
        symbols.append((x[0] * (x_metric - x_metric // 2), x[1] * (x_metric // 2),
                        y[0] * (y_metric - y_metric // 2), y[1] * (y_metric // 2)))
    return symbols


def case_lag_edge():
    case = Case("lag_edge", 114, 1200)
    threshold = 200
    window = 8
    amplitude = 98
    seeds = (0x1D, 0x62)
    case.write(REG_SEED, seeds[0] | (seeds[1] << 8))
    case.write(REG_LAG, threshold | (3 << 16) | (1 << 24) | (1 << 25))

    # Windows of 8 noise-free pilots whose lag sums sit exactly at the threshold or one above it.
    # Every pilot and every X neighbour has bit 2 of its X lag metric set (196, 212 or 188). A
    # window that takes a lag moves the tracker by one lane, so the next window is built around
    # the moved lane and takes it back, with symbols in the pilot's direction at its lag 0.
    plan = ("plain", "level", "up", "back", "plain", "down", "return", "plain", "plain")
    end = TRAFFIC_START + 8 * window * len(plan) + 24
    pilot_sum = 4 * window * amplitude
    above = pilot_sum + threshold + 1
    below = pilot_sum - threshold - 1
    tables = [pilot_table(seed) for seed in seeds]
    rng = case.rng
    for index in range(SLICES):
        engine = case.engine(index, TRAFFIC_START, end, offset=random_offset(rng),
                             pilot_amplitude=amplitude, symbol_noise=0, phase_noise=0)
        for number, kind in enumerate(plan):
            first = number * window
            pilots = [(tables[0][k % 127], tables[1][k % 127]) for k in range(first, first + window)]
            low = [tuple(rng.choice((-32, 32)) for _ in range(4)) for _ in range(window)]
            if kind == "plain":
                around = {-1: low, 1: low}
            elif kind == "level":
                around = {-1: lag_neighbours(rng, pilot_sum + threshold, window, 212),
                          1: lag_neighbours(rng, pilot_sum + threshold, window, 212)}
            elif kind == "up":
                around = {-1: lag_neighbours(rng, pilot_sum, window, 196),
                          1: lag_neighbours(rng, above, window, 212)}
            elif kind == "back":
                around = {1: along_pilots(pilots, below, 188), 2: lag_neighbours(rng, below, window, 188)}
            elif kind == "down":
                around = {-1: lag_neighbours(rng, above, window, 212),
                          1: lag_neighbours(rng, pilot_sum, window, 196)}
            else:
                around = {-2: low, -1: along_pilots(pilots, below, 188)}
            for position, symbols in around.items():
                for k, symbol in enumerate(symbols):
                    engine.fixed[64 * (first + k) + position] = symbol
    case.notes.append(f"lag window {window} pilots, threshold {threshold}, windows {', '.join(plan)}")
    return case

def case_gap_acquire():
    case = Case("gap_acquire", 115, 1760)
    reset_at = 940
    rise = reset_at + 20
    case.reset_low |= set(range(reset_at, rise))

    # Each acquisition is one valid cycle with in_sync, 200 idle cycles and then 250 valid cycles,
    # so no pilot after the sync step is in the trellis when the sync step's block is traced.
    placements = []
    # The first acquisition waits for the bench's configuration accesses, which end before traffic.
    for number, release in enumerate((RESET_LINES + 100, rise)):
        for index in range(SLICES):
            sync_line = release + 6 + (9 * index + 29 * number) % 64
            offset = (1 + (index + number) % 3, 1 + (index // 3 + index + 2 * number) % 3)
            case.engine(index, sync_line, sync_line + 451, offset=offset, gaps={0: 200})
            placements.append(f"{sync_line} {offset}")
    case.check = check_gap_acquire
    case.notes.append(f"rst_n low on lines {reset_at}..{rise - 1}; sync line and offset (X, Y) of engines 0..7 "
                      f"after each reset: {', '.join(placements)}")
    return case


def case_corr_acquire():
    case = Case("corr_acquire", 119, 1800)
    reset_at = 935
    rise = reset_at + 20
    case.reset_low |= set(range(reset_at, rise))
    lead = 20
    rng = case.rng

    # The sync cycle carries in_corr on both polarizations with no change of the CPR's estimate, and
    # 200 idle cycles follow it, so its block is traced before any later pilot reaches the trellis.
    # Each sync step sits at its own place in a traceback block, and an idle cycle now and then
    # comes between the valid cycles that lead up to it. The core reset clears the slip counters, so
    # the counts read after the last line cover the second acquisition only.
    places = ((0, 63, 1, 62, 31, 32, 16, 47), (7, 56, 24, 40, 3, 60, 12, 51))
    offsets = [(x, y) for x in (1, 2, 3) for y in (1, 2, 3)]
    placements = []
    idle_cycles = 0
    for number, (release, earliest) in enumerate(((RESET_LINES, RESET_LINES + 100), (rise, rise + 8))):
        for index in range(SLICES):
            gaps = {count: 1 for count in range(lead) if rng.random() < 0.065}
            before = lead + len(gaps)
            idle_cycles += len(gaps)
            step_zero = release + 5 - index // 2
            sync_step = places[number][index]
            while step_zero + sync_step - before < earliest:
                sync_step += 64
            sync_line = step_zero + sync_step
            gaps[lead] = 200
            offset = offsets[(4 * index + 7 * number) % len(offsets)]
            engine = case.engine(index, sync_line - before, sync_line + 451, offset=offset,
                                 symbol_noise=0, phase_noise=0, walk=(-1, 1), lead=lead, gaps=gaps)
            engine.strays[lead] = 3
            placements.append(f"{sync_line} {sync_step} {offset}")
    case.check = check_corr_acquire
    case.notes.append(f"rst_n low on lines {reset_at}..{rise - 1}; sync line, sync step and offset (X, Y) of "
                      f"engines 0..7 after each reset: {', '.join(placements)}")
    case.notes.append(f"{lead} valid cycles before each sync with {idle_cycles} idle cycles among them, "
                      "in_corr 3 on the sync cycle, then 200 idle cycles")
    return case


def case_no_pilots():
    case = Case("no_pilots", 116, 1780)
    case.write(REG_LAG, 512 | (4 << 16) | (1 << 24))
    start = TRAFFIC_START
    end = TRAFFIC_START + 1160

    # (step, polarization, quadrant step), with steps counted from step 0 of the slice's row
    plans = [
        [(400, 0, 1)],
        [(384, 1, 1), (703, 0, 3)],
        [(383, 0, 2), (639, 1, 1), (900, 0, 1)],
        [(447, 1, 3), (800, 1, 1)],
        [(448, 0, 1), (575, 1, 2), (1000, 0, 3)],
        [(415, 1, 1), (767, 0, 2)],
        [(416, 0, 3), (831, 1, 3)],
        [(512, 0, 1), (512, 1, 3), (961, 1, 2)],
    ]
    for index in range(SLICES):
        engine = case.engine(index, start, end, offset=random_offset(case.rng), symbol_noise=0,
                             phase_noise=0, walk=(-1, 1))
        first_step = start - (RESET_LINES + 5 - index // 2)
        schedule_slips(case, engine, [(step - first_step, polarization, quadrant)
                                      for step, polarization, quadrant in plans[index]])
    case.check = check_no_pilots
    case.notes.append("symbol errors above include each polarization's constant rotation, "
                      "which is free without pilots")
    case.notes.append("pilot costs off, every cycle valid, noise-free symbols, phase walking 1 LSB a cycle; "
                      "slips at steps " + "; ".join(", ".join(f"{s} {'XY'[p]}{q:+d}" for s, p, q in plan)
                                                    for plan in plans))
    return case


def case_live_seed():
    case = Case("live_seed", 117, 1930)
    gap = 1050
    seeds = (0x3C, 0x19)
    case.stop(gap, gap + 40)
    case.write_at(gap + LIVE_BEFORE, REG_SEED, seeds[0] | (seeds[1] << 8))
    end = gap + 40 + 560

    # Engine e stops leads[e] valid cycles before pilot 127, where the CPR restarts the sequence
    # from the new seeds.
    leads = (0, 1, 7, 8, 9, 16, 40, 77)
    for index in range(SLICES):
        engine = case.engine(index, gap - SYNC_SPACING + leads[index], end, offset=random_offset(case.rng))
        engine.reseed(127, *seeds)
    case.check = check_live_seed
    case.notes.append(f"engines idle on lines {gap}..{gap + 39}, SEED written on line {gap + LIVE_BEFORE}, "
                      f"valid cycles to pilot 127 after the gap {leads}")
    return case


def case_live_window():
    case = Case("live_window", 118, 1500)
    gap = 300
    case.stop(gap, gap + 40)
    case.write_at(gap + LIVE_BEFORE, REG_LAG, 100 | (1 << 16) | (1 << 24) | (1 << 25))
    end = 1220

    # The gap comes after `running` pilots of the engine's running 16-pilot window and `since`
    # valid cycles after the last of them. Engine 7 is still in its first window.
    running = (2, 3, 5, 8, 11, 14, 15, 2)
    since = (1, 8, 3, 5, 2, 7, 4, 6)
    drops = []
    for index in range(SLICES):
        last_pilot = (16 if index < 7 else 0) + running[index] - 1
        before = 8 * last_pilot + since[index]
        engine = case.engine(index, gap - before, end, offset=random_offset(case.rng))
        drop = before + 100
        engine.lags[drop] = (1 + (3 * index) % 7, "drop")
        case.plan[index] = last_pilot
        drops.append(drop)
    case.check = check_live_window
    case.notes.append(f"engines idle on lines {gap}..{gap + 39}, LAG written on line {gap + LIVE_BEFORE}, "
                      f"pilots in the running window {running}, dropped symbols at valid cycles {drops}")
    return case


CASES = {
    "workload": case_workload,
    "slips": case_slips,
    "lag": case_lag,
    "gaps": case_gaps,
    "echo": case_echo,
    "extremes": case_extremes,
    "acquire": case_acquire,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "both_resets": case_both_resets,
    "bist": case_bist,
    "boundary": case_boundary,
    "pilot_ties": case_pilot_ties,
    "lag_edge": case_lag_edge,
    "gap_acquire": case_gap_acquire,
    "corr_acquire": case_corr_acquire,
    "no_pilots": case_no_pilots,
    "live_seed": case_live_seed,
    "live_window": case_live_window,
}


# expected BIST results

def bench_fault_sets():
    """The +sram_fault text of every BIST run in the bench list, "" for a run without faults."""
    fault_sets = []
    for entry in json.loads(DESIGN.read_text())["bench"]["plusargs"]:
        words = dict(word[1:].split("=", 1) for word in entry.split() if "=" in word)
        if not any(test.startswith("bist") for test in words.get("test", "").split(",")):
            continue
        faults = words.get("sram_fault", "")
        if faults not in fault_sets:
            fault_sets.append(faults)
    return fault_sets


def bist_results_text():
    lines = ["# BIST results of the reference model for the fault sets of the bench list in design.json.",
             "# Written by tests/gen_cases.py bist_results; do not edit.",
             "# faults (- for none), BIST_STATUS after the run, 1 when the report that fills the log comes",
             "# with one that is dropped, and the 16 BIST_LOG words. A fault set has one line an outcome."]
    for faults in bench_fault_sets():
        for result in bist_outcomes(faults):
            words = list(result.entries) + [0] * (LOG_ENTRIES - len(result.entries))
            lines.append(" ".join([faults or "-", f"{result.status:08x}", str(int(result.overflow_at_fill))]
                                  + [f"{word:08x}" for word in words]))
    return "\n".join(lines) + "\n"


def write_bist_results():
    BIST_RESULTS.write_text(bist_results_text())
    print(f"{BIST_RESULTS.name}: {len(bench_fault_sets())} fault sets")


def main(names):
    for name in names or list(CASES) + ["bist_results"]:
        if name == "bist_results":
            write_bist_results()
            continue
        if name not in CASES:
            raise SystemExit(f"unknown case {name}; cases are {', '.join(CASES)}, bist_results")
        run(CASES[name]())


if __name__ == "__main__":
    main(sys.argv[1:])
