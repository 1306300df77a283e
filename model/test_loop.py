"""Closed-loop runs of the reference model: one tone against a CDR that applies the returned prediction.

The CDR sees periodic jitter J(n) = round(amplitude sin(2 pi f n / 8)), f in cycles per frame, and drives
cdr_pd_error = J(n) minus the cdr_pred_phase shown four edges earlier, so the driven error is the residual phase
error. While FREEZE is clear the tone's LMS and gain loops must hold a near 2 cos(2 pi f) and the residual small.
Each run is checked in windows of 150,000 edges after the first. The last test repeats the first case with the
coefficients' fraction bits taken away, the arithmetic in which truncated loop updates drift, and requires the
checks to fail there. The RTL is held bit-exact to the model by the generated cases that the bench runs.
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


def run_tone(cycles_per_frame, a, g, ka, kg, edges=10 * WINDOW):
    tones = [(0, 0)] * (model.CONTEXTS * model.ENGINES)
    tones[0] = (a, g)
    phase, errors, state = model.closed_loop(jitter_loop(cycles_per_frame), Config(1, 1, ka, kg), tones, edges)
    windows = [math.sqrt(sum(e * e for e in errors[start:start + WINDOW]) / WINDOW)
               for start in range(0, edges, WINDOW)]
    target = round(2 * math.cos(2 * math.pi * cycles_per_frame) * 2 ** 16)
    return windows, state[0].a - target


def tracking_misses(cycles_per_frame, a, g, ka, kg, rms_limit, a_limit):
    """the checks of one run that fail, as text"""
    windows, a_offset = run_tone(cycles_per_frame, a, g, ka, kg)
    print(f"  {cycles_per_frame} cycles per frame, KA {ka}, KG {kg}, FRAC_W {model.FRAC_W}: residual rms by window "
          f"{' '.join(f'{rms:.1f}' for rms in windows)}; a ends {a_offset:+d} LSB from 2 cos w")
    misses = [f"window {n}: residual {rms:.1f} rms over {rms_limit}"
              for n, rms in enumerate(windows) if n and rms > rms_limit]
    if abs(a_offset) > a_limit:
        misses.append(f"a ends {a_offset} LSB from 2 cos w, limit {a_limit}")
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
    misses = tracking_misses(0.05, 124457, -262, 4, 8, rms_limit=15, a_limit=32)
    assert not misses, misses


def test_tracks_tone_at_01():
    # a starts 200 LSB below 2 cos w = 106039, KA 2, KG 6
    misses = tracking_misses(0.1, 105839, -655, 2, 6, rms_limit=25, a_limit=32)
    assert not misses, misses


def test_checks_fail_without_fraction_bits():
    kept = model.FRAC_W
    model.FRAC_W = 0
    try:
        misses = tracking_misses(0.05, 124457, -262, 4, 8, rms_limit=15, a_limit=32)
    finally:
        model.FRAC_W = kept
    assert len(misses) == 10, misses


if __name__ == "__main__":
    sys.exit(run_tests(globals()))
