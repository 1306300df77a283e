import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "pjc_pkg.sv"


def package_parameter(name, path=PACKAGE):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"{name} is not defined in {path}")
    return int(match.group(1))


ENGINES = package_parameter("ENGINES")
CONTEXTS = 8
FRAME = 8
MAX_TONES = 32

SAMPLES = 18
PAIRS = 9
TAPS = 4
KEPT = TAPS - 1
ROWS = 64
SAMPLE_W = 7
COEF_W = 7
OUT_W = 8
ROW_W = TAPS * COEF_W
INDEX_W = 6

ERROR_W = 14
STATE_W = 22
LOOP_W = 18
FRAC_W = 5           # fraction bits carried below a and g in the coefficient regfile
DITHER_W = 16        # dither word added below the fraction before the loop products are truncated
DITHER_SEED = 0xACE1
DITHER_TAPS = 0xB400 # x^16 + x^14 + x^13 + x^11 + 1, shifted right
DITHER_IDLE = 9      # edges with no tone of the engine enabled before the dither register takes its seed
TONE_W = 16
PHASE_W = 12
RAMP_W = 10
SHIFT_W = 4

RAMP_WEIGHTS = (2, 4, 5, 7, 9, 11, 12, 14, 16)

# timing, in edges
# Stage i of the front end takes its input sample 0 at edge STAGE_FIRST[i] when
# x[0] is registered at the pins at edge 0, and the slot counter keeps that
# phase whether the front-end clock gate is open or not.
STAGE_FIRST = (2, 4, 7)
DECIMATED = 4        # D[j] registered at E + 4, E = 8j + 7
READ = 2             # context c of frame j read at R = E + 2 + c
WRITE_BACK = 7       # write-back and summer tone register at R + 7
SUM = 2              # P(t) from the tone registers and enables held after t - 2
PHASE_PIN = 1        # cdr_pred_phase after t + 1 shows P(t)
WORD_PHASE = 4       # word captured at T uses the ramp from P(T - 5) to P(T - 4)
EQ_OUT = 5           # word captured at T shown on eq_data after T + 5


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def field_of(word, index, width):
    return signed(word >> (index * width), width)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, width) << (index * width)
    return word


@dataclass(frozen=True)
class Config:
    run: int = 0
    tone_enable: int = 0
    ka: int = 0
    kg: int = 0

    @classmethod
    def from_registers(cls, ctrl, tone_enable, tones):
        return cls(ctrl & 1, tone_enable & ((1 << tones) - 1), (ctrl >> 8) & 15, (ctrl >> 12) & 15)

    def enabled(self, tone):
        return (self.tone_enable >> tone) & 1


@dataclass
class Line:
    adc_valid: int
    adc_data: int
    cdr_pd_error: int


@dataclass
class Word:
    captured: int
    edge: int
    data: int
    index: tuple


@dataclass
class Result:
    phase: list
    words: list
    predicted: list
    decimated: list
    slots: list


# front end

ROTATION_SHIFTS = ((8,), (6, 8), (4, 6))


def rotation(stage, value):
    return (value << 1) - sum(value >> shift for shift in ROTATION_SHIFTS[stage])


def stage_phase(stage, edge):
    """none when the stage takes no input at this edge, else the input's parity"""
    position = edge - STAGE_FIRST[stage]
    if position % (1 << stage):
        return None
    return (position >> stage) & 1


class FrontEnd:
    def __init__(self):
        self.pin = 0
        self.transport = 0
        self.previous = [0, 0, 0]
        self.even = [0, 0, 0]
        self.odd = [0, 0, 0]
        self.out = [0, 0, 0]

    @property
    def decimated(self):
        return self.out[2]

    def step(self, edge, error, gate):
        if not gate:
            return

        # later stages first, so that each reads the value held before the edge
        for stage in (2, 1, 0):
            phase = stage_phase(stage, edge)
            if phase is None:
                continue
            value = self.transport if stage == 0 else self.out[stage - 1]
            u = value + self.previous[stage]
            self.previous[stage] = value
            if phase:
                self.out[stage] = (u + rotation(stage, self.even[stage]) + self.odd[stage]) >> 3
                self.odd[stage] = u
            else:
                self.even[stage] = u

        self.transport = self.pin
        self.pin = error


# engines

def tone_update(a, g, s1, s2, error, ka, kg, a_frac=0, g_frac=0, dither=0):
    """a and g carry FRAC_W fraction bits (a_frac, g_frac) that only the loop updates use. Each loop product is
    truncated at 2^-FRAC_W of an LSB after the engine's dither word has been added below that bit."""
    p = (a * s1) >> 16
    s = sat(p - s2 + error, STATE_W)
    y = sat((g * s) >> 17, TONE_W)
    below = 20 - FRAC_W
    offset = (dither >> (16 - DITHER_W)) << (below + 15 - DITHER_W) if DITHER_W else 0
    a_wide = sat((a << FRAC_W) + a_frac + ((((error * s1) << (15 - ka)) + offset) >> (below + 15)), LOOP_W + FRAC_W)
    g_wide = sat((g << FRAC_W) + g_frac + ((((error * s) << (15 - kg)) + offset) >> (below + 15)), LOOP_W + FRAC_W)
    fraction = (1 << FRAC_W) - 1
    return s, y, a_wide >> FRAC_W, g_wide >> FRAC_W, a_wide & fraction, g_wide & fraction


def dither_next(word):
    return (word >> 1) ^ (DITHER_TAPS if word & 1 else 0)


class Dither:
    """An engine's dither register. It steps after every enabled slot whose error is not zero, and takes its seed
    at the core reset and once no tone of the engine has been enabled at DITHER_IDLE reads in a row."""

    def __init__(self):
        self.word = DITHER_SEED
        self.idle = 0

    def read(self, engine_enabled):
        self.idle = 0 if engine_enabled else self.idle + 1
        if self.idle >= DITHER_IDLE:
            self.word = DITHER_SEED

    def step(self, error):
        if error:
            self.word = dither_next(self.word)


def engine_enabled(config, engine):
    return ((config.tone_enable >> (engine * CONTEXTS)) & ((1 << CONTEXTS) - 1)) != 0


@dataclass
class Tone:
    a: int
    g: int
    a_frac: int = 0
    g_frac: int = 0
    s1: int = 0
    s2: int = 0
    was_enabled: int = 0


def run_slot(entry, tone, slot, error, dither=0):
    """one slot of a tone under the configuration that it samples; the new state and output, or None if disabled"""
    result = None
    if slot.enabled(tone):
        if not entry.was_enabled:
            entry.s1 = entry.s2 = 0
        s, output, entry.a, entry.g, entry.a_frac, entry.g_frac = tone_update(
            entry.a, entry.g, entry.s1, entry.s2, error, slot.ka, slot.kg, entry.a_frac, entry.g_frac, dither)
        entry.s1, entry.s2 = s, entry.s1
        result = (s, output)
    entry.was_enabled = slot.enabled(tone)
    return result


# summer and interpolator

def ramp(previous, current):
    return [sat(previous + (((current - previous) * weight) >> 4), RAMP_W) for weight in RAMP_WEIGHTS]


def phase_index(phi):
    return (phi >> (RAMP_W - INDEX_W)) % ROWS


def interpolate(row, window, sample):
    """window holds the kept samples and then the word, so sample n sits at n + KEPT"""
    total = sum(field_of(row, tap, COEF_W) * window[sample - tap + KEPT] for tap in range(TAPS))
    return sat((total + 16) >> 5, OUT_W)


# core

def simulate(lines, initial, tones, banks, changes=None, engines=ENGINES):
    """lines are taken at edges 0 to len(lines) - 1; changes maps edge to applied Config"""
    changes = changes or {}
    edges = len(lines)
    tone_count = CONTEXTS * engines
    for edge in changes:
        if edge <= 0 or edge % FRAME or edge >= edges:
            raise ValueError(f"configuration applied at edge {edge}, not a frame boundary of the run")

    # configuration held after each edge
    held = []
    current = initial
    for edge in range(edges):
        current = changes.get(edge, current)
        held.append(current)

    def config(edge):
        return held[edge] if edge >= 0 else initial

    # front end
    front_end = FrontEnd()
    decimated = []
    for edge, line in enumerate(lines):
        gate = config(edge - 1).tone_enable != 0
        front_end.step(edge, signed(line.cdr_pd_error, ERROR_W), gate)
        decimated.append(front_end.decimated)

    # engines, frame by frame
    state = [Tone(*tones[tone], was_enabled=initial.enabled(tone)) for tone in range(tone_count)]
    dither = [Dither() for _ in range(engines)]
    writes = [{} for _ in range(tone_count)]
    slots = []
    frame = -1
    while True:
        last_sample = FRAME * frame + FRAME - 1
        first_read = last_sample + READ
        if first_read + WRITE_BACK >= edges:
            break
        error = decimated[last_sample + DECIMATED] if last_sample + DECIMATED >= 0 else 0
        for context in range(CONTEXTS):
            read = first_read + context
            if read + WRITE_BACK >= edges:
                break
            slot = config(read - 1)
            for engine in range(engines):
                tone = engine * CONTEXTS + context
                entry = state[tone]
                dither[engine].read(engine_enabled(slot, engine))
                output = 0
                result = run_slot(entry, tone, slot, error, dither[engine].word)
                if result is not None:
                    dither[engine].step(error)
                    s, output = result
                    slots.append((read, tone, s, output, entry.a, entry.g))
                writes[tone][read + WRITE_BACK] = output
        frame += 1

    # summer registers held after each edge
    registers = []
    for tone in range(tone_count):
        value = 0
        trace = []
        for edge in range(edges):
            value = writes[tone].get(edge, value)
            trace.append(value)
        registers.append(trace)

    predicted = []
    for edge in range(edges):
        source = edge - SUM
        total = 0
        if source >= 0:
            mask = config(source)
            total = sum(registers[tone][source] for tone in range(tone_count) if mask.enabled(tone))
        predicted.append(sat(total, PHASE_W))

    def predicted_at(edge):
        return predicted[edge] if edge >= 0 else 0

    phase = [predicted_at(edge - PHASE_PIN) for edge in range(edges)]

    # interpolator
    kept = [0] * KEPT
    words = []
    for captured, line in enumerate(lines):
        run = config(captured - 1).run
        if run and not config(captured - 2).run:
            kept = [0] * KEPT
        if not (line.adc_valid and run):
            continue
        phis = ramp(predicted_at(captured - WORD_PHASE - 1), predicted_at(captured - WORD_PHASE))
        index = tuple(phase_index(phi) for phi in phis)
        samples = [field_of(line.adc_data, sample, SAMPLE_W) for sample in range(SAMPLES)]
        window = kept + samples
        output = [interpolate(banks[sample // 2][index[sample // 2]], window, sample)
                  for sample in range(SAMPLES)]
        kept = samples[-KEPT:]
        words.append(Word(captured, captured + EQ_OUT, pack(output, OUT_W), index))

    return Result(phase, words, predicted, decimated, slots)


# closed loop

def closed_loop(error_at, config, tones, edges, engines=ENGINES, trace=None):
    """The core edge by edge under one configuration, for a CDR that closes the loop through cdr_pred_phase.

    error_at(edge, phase) gives cdr_pd_error at an edge from cdr_pred_phase after every earlier edge (phase[e] is
    the value after edge e). The schedule is simulate()'s: the front end at every edge, each slot's update at its
    write-back R + 7, the summer's P(t) from the registers held after t - 2 and the phase port one edge later. The
    sample path plays no part. Returns the phase after every edge, the errors driven and the tones' final state."""
    tone_count = CONTEXTS * engines
    state = [Tone(*tones[tone], was_enabled=config.enabled(tone)) for tone in range(tone_count)]
    dither = [Dither() for _ in range(engines)]
    enabled = [engine_enabled(config, engine) for engine in range(engines)]
    registers = [0] * tone_count
    front_end = FrontEnd()
    gate = config.tone_enable != 0
    decimated = []
    totals = []
    phase = []
    errors = []
    for edge in range(edges):
        error = error_at(edge, phase)
        errors.append(error)
        front_end.step(edge, signed(error, ERROR_W), gate)
        decimated.append(front_end.decimated)

        # the slot whose write-back is at this edge, read at R = E + READ + context of frame j, E = 8j + 7
        read = edge - WRITE_BACK
        if read >= READ - 1:
            frame, context = divmod(read - (FRAME - 1) - READ, FRAME)
            source = FRAME * frame + FRAME - 1 + DECIMATED
            slot_error = decimated[source] if source >= 0 else 0
            for engine in range(engines):
                tone = engine * CONTEXTS + context
                dither[engine].read(enabled[engine])
                result = run_slot(state[tone], tone, config, slot_error, dither[engine].word)
                registers[tone] = 0 if result is None else result[1]
                if result is not None:
                    dither[engine].step(slot_error)
                    if trace is not None:
                        trace.append((edge, tone, state[tone].a, state[tone].g))
        totals.append(sum(registers[tone] for tone in range(tone_count) if config.enabled(tone)))

        source = edge - PHASE_PIN - SUM
        phase.append(sat(totals[source], PHASE_W) if source >= 0 else 0)
    return phase, errors, state
