"""Closed-loop runs of the reference model: one tone against a CDR that applies the returned prediction.

The CDR sees periodic jitter J(n) = round(amplitude sin(2 pi f n / 8)), f in cycles per frame, and drives
cdr_pd_error = J(n) minus the cdr_pred_phase shown four edges earlier, so the driven error is the residual phase
error. While FREEZE is clear the tone's LMS and gain loops must hold a near 2 cos(2 pi f) and the residual small.
Each run is checked by window after the first: the residual's rms and a's distance from 2 cos w, and for the run
that starts from a large gain also g's distance from its start. Two tests repeat a case with the dither word, or
with it the fraction bits, taken away, the arithmetic in which truncated loop updates drift, and require the checks to fail
there. The RTL is held bit-exact to the model by the generated cases that the bench runs.
"""

import math
import random
import sys

import pjc_model as model
from pjc_model import Config, Line
from test_model import main as run_tests

WINDOW = 150_000
DELAY = 4


def jitter_loop(cycles_per_frame, amplitude=150):
    def error_at(edge, phase):
        jitter = round(amplitude * math.sin(2 * math.pi * cycles_per_frame * edge / model.FRAME))
        return jitter - (phase[edge - DELAY] if edge >= DELAY else 0)
    return error_at


def run_tone(cycles_per_frame, a, g, ka, kg, edges=10 * WINDOW, window=WINDOW):
    """residual rms, a's distance from 2 cos w and g at the end of every window"""
    tones = [(0, 0)] * (model.CONTEXTS * model.ENGINES)
    tones[0] = (a, g)
    trace = []
    phase, errors, state = model.closed_loop(jitter_loop(cycles_per_frame), Config(1, 1, ka, kg), tones, edges,
                                             trace=trace)
    target = round(2 * math.cos(2 * math.pi * cycles_per_frame) * 2 ** 16)
    windows = []
    slot = 0
    for start in range(0, edges, window):
        while slot + 1 < len(trace) and trace[slot + 1][0] < start + window:
            slot += 1
        rms = math.sqrt(sum(e * e for e in errors[start:start + window]) / window)
        windows.append((rms, trace[slot][2] - target, trace[slot][3]))
    return windows


def tracking_misses(cycles_per_frame, a, g, ka, kg, rms_limit, a_limit, g_limit=None, edges=10 * WINDOW,
                    window=WINDOW, a_end_limit=None):
    """the checks of one run that fail, as text"""
    windows = run_tone(cycles_per_frame, a, g, ka, kg, edges, window)
    print(f"  {cycles_per_frame} cycles per frame, a {a}, g {g}, KA {ka}, KG {kg}, FRAC_W {model.FRAC_W}, "
          f"DITHER_W {model.DITHER_W}, {edges} edges; by window of {window}: residual rms "
          f"{' '.join(f'{rms:.1f}' for rms, _, _ in windows)}; a from 2 cos w "
          f"{' '.join(f'{offset:+d}' for _, offset, _ in windows)}; g {' '.join(str(gain) for _, _, gain in windows)}")
    misses = []
    for n, (rms, offset, gain) in enumerate(windows):
        if n and rms > rms_limit:
            misses.append(f"window {n}: residual {rms:.1f} rms over {rms_limit}")
        if n and abs(offset) > a_limit:
            misses.append(f"window {n}: a {offset:+d} LSB from 2 cos w, limit {a_limit}")
        if n and g_limit is not None and abs(gain - g) > g_limit:
            misses.append(f"window {n}: g {gain} moved over {g_limit} from {g}")
    offset = windows[-1][1]
    if a_end_limit is not None and abs(offset) > a_end_limit:
        misses.append(f"a ends {offset:+d} LSB from 2 cos w, limit {a_end_limit}")
    return misses


def test_schedule_matches_simulate():
    # open loop: the closed-loop stepping gives simulate()'s phase edge for edge
    rng = random.Random(37)
    errors = [rng.randint(-3000, 3000) for _ in range(2000)]
    tones = [(rng.randint(60000, 130000), rng.randint(-20000, 20000)) for _ in range(model.CONTEXTS * model.ENGINES)]
    config = Config(1, 0b1000_0000_0010_0001_1000_0101 & ((1 << (model.CONTEXTS * model.ENGINES)) - 1), 3, 7)
    lines = [Line(0, 0, model.unsigned(error, model.ERROR_W)) for error in errors]
    expected = model.simulate(lines, config, tones, [[0] * model.ROWS for _ in range(model.PAIRS)]).phase
    phase, driven, _ = model.closed_loop(lambda edge, _phase: errors[edge], config, tones, len(errors))
    assert driven == errors
    assert phase == expected, next(edge for edge in range(len(phase)) if phase[edge] != expected[edge])
    assert any(phase), "the run should predict something"


def test_tracks_tone_at_005():
    # a starts 200 LSB below 2 cos w = 124657, KA 4, KG 8; with no canceller the residual is 106 rms
    misses = tracking_misses(0.05, 124457, -262, 4, 8, rms_limit=15, a_limit=200, a_end_limit=32)
    assert not misses, misses


def test_tracks_tone_at_01():
    # a starts 200 LSB below 2 cos w = 106039, KA 2, KG 6
    misses = tracking_misses(0.1, 105839, -655, 2, 6, rms_limit=25, a_limit=200, a_end_limit=32)
    assert not misses, misses


def large_gain_misses():
    # the first case from g = -12000, where it settles by itself when the loop updates drift: 6 M edges in
    # windows of 600,000, residual near 12 rms
    return tracking_misses(0.05, 124457, -12000, 4, 8, rms_limit=14, a_limit=200, g_limit=120,
                           edges=6_000_000, window=600_000, a_end_limit=120)


def test_holds_from_large_gain():
    misses = large_gain_misses()
    assert not misses, misses


def without(name, checks):
    kept = getattr(model, name)
    setattr(model, name, 0)
    try:
        return checks()
    finally:
        setattr(model, name, kept)


def test_checks_fail_without_fraction_bits_or_dither():
    # release 1.7's arithmetic: updates truncated at a's and g's LSB
    misses = without("FRAC_W", lambda: without("DITHER_W", lambda: tracking_misses(
        0.05, 124457, -262, 4, 8, rms_limit=15, a_limit=200, a_end_limit=32)))
    assert len(misses) >= 10 and "a ends" in misses[-1], misses


def test_checks_fail_without_dither():
    # release 1.8's arithmetic: fraction bits, updates truncated with no dither word
    misses = without("DITHER_W", large_gain_misses)
    kinds = {kind for kind in ("residual", "a ", "g ") if any(kind in miss for miss in misses)}
    assert kinds == {"residual", "a ", "g "} and "a ends" in misses[-1], misses


if __name__ == "__main__":
    sys.exit(run_tests(globals()))
