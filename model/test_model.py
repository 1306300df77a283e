import random
import sys
import traceback

import pjc_model as model
from pjc_model import Config, Line

STAGE_C = (2 - 2 ** -8, 2 - 2 ** -6 - 2 ** -8, 2 - 2 ** -4 - 2 ** -6)


def error_lines(errors, valid=0, words=None):
    words = words or [0] * len(errors)
    return [Line(valid, word, model.unsigned(error, model.ERROR_W)) for error, word in zip(errors, words)]


def quiet_tones(count=model.MAX_TONES):
    return [(0, 0)] * count


def flat_banks(row=0):
    return [[row] * model.ROWS for _ in range(model.PAIRS)]


def enable(*tones, run=1, ka=0, kg=0):
    return Config(run, sum(1 << tone for tone in tones), ka, kg)


# front end

def direct_decimation(x, stages=3):
    """the stage equations on whole sequences, one list per rate"""
    rotations = (lambda s: 2 * s - (s >> 8),
                 lambda s: 2 * s - (s >> 6) - (s >> 8),
                 lambda s: 2 * s - (s >> 4) - (s >> 6))
    v = list(x)
    for rotate in rotations[:stages]:
        u = [v[n] + (v[n - 1] if n else 0) for n in range(len(v))]
        v = [(u[2 * m + 1] + rotate(u[2 * m]) + (u[2 * m - 1] if m else 0)) >> 3
             for m in range(len(v) // 2)]
    return v


def fir_response():
    response = [1.0]
    for stage, c in enumerate(STAGE_C):
        taps = [0.0] * (3 * 2 ** stage + 1)
        for tap, weight in zip(range(4), (1, 1 + c, 1 + c, 1)):
            taps[tap * 2 ** stage] = weight / 8
        response = [sum(response[i] * taps[n - i] for i in range(len(response)) if 0 <= n - i < len(taps))
                    for n in range(len(response) + len(taps) - 1)]
    return response


def front_end_trace(errors):
    result = model.simulate(error_lines(errors), enable(0), quiet_tones(), flat_banks(), engines=1)
    return result.decimated


def random_errors(seed, count=800):
    rng = random.Random(seed)
    return [rng.randint(-8192, 8191) for _ in range(count)]


def test_decimation_matches_stage_equations():
    errors = random_errors(1)
    decimated = front_end_trace(errors)
    expected = direct_decimation(errors)
    for j, value in enumerate(expected):
        edge = 8 * j + 7 + 4
        if edge >= len(errors):
            break
        assert decimated[edge] == value, f"D[{j}] {decimated[edge]} at edge {edge}, equations give {value}"
        assert decimated[edge - 1] == (expected[j - 1] if j else 0), f"D[{j}] registered early"


def test_decimation_near_fir():
    errors = random_errors(2)
    decimated = front_end_trace(errors)
    response = fir_response()
    assert len(response) == 22 and abs(sum(response) - 0.9995 * 0.9951 * 0.9805) < 1e-3
    worst = 0
    for j in range(4, 95):
        last = 8 * j + 7
        ideal = sum(weight * errors[last - i] for i, weight in enumerate(response))
        worst = max(worst, abs(decimated[last + 4] - ideal))
    assert worst < 3, f"decimated error {worst:.2f} LSB from the FIR"


def test_decimation_full_scale():
    decimated = front_end_trace([-8192] * 200)
    assert min(decimated) >= -8192, "stage output leaves 14 bits"
    assert direct_decimation([-8192] * 4, stages=1) == [-4092, -8184], "stage 0 extreme"


def test_closed_gate_freezes_front_end():
    lines = error_lines(random_errors(3, 200))
    result = model.simulate(lines, Config(1, 0), quiet_tones(), flat_banks(), engines=1)
    assert not any(result.decimated) and not any(result.phase)


def test_gate_opens_after_enable():
    errors = random_errors(4, 400)
    boundary = 96
    result = model.simulate(error_lines(errors), Config(1, 0), quiet_tones(), flat_banks(),
                            {boundary: enable(0)}, engines=1)
    masked = [0] * (boundary + 1) + errors[boundary + 1:]
    assert result.decimated == front_end_trace(masked), "pin register must first take x[B + 1]"


# engines

def test_tone_update_by_hand():
    # p = 300000000 >> 16 = 4577, s = 4577 + 2000 - 700, y = 293850000 >> 17; the loop terms
    # -2100000 >> 18 = -9 and -4113900 >> 20 = -4 are in 1/32 of an LSB of a and g
    assert model.tone_update(100000, 50000, 3000, -2000, -700, 3, 5) == (5877, 2241, 99999, 49999, 23, 28)
    # p = 21000000000 >> 16 = 320434, y = -2263020000 >> 17, a and g move by 11444 and 719 in 1/32
    assert model.tone_update(70000, -30000, 300000, 250000, 5000, 2, 4) == (75434, -17266, 70357, -29978, 20, 15)
    # the fraction bits carry into a and g
    assert model.tone_update(70000, -30000, 300000, 250000, 5000, 2, 4, 12, 17) == (
        75434, -17266, 70358, -29977, 0, 0)
    # the dither word 0xffff adds 1073725440 before the shift by 30, so the terms become -8 and -3
    assert model.tone_update(100000, 50000, 3000, -2000, -700, 3, 5, dither=0xFFFF) == (5877, 2241, 99999, 49999, 24, 29)
    # s, y, a and g all saturate, with the fraction at its end of the range
    assert model.tone_update(-131072, 131071, -2000000, -1000000, 8191, 0, 0) == (
        2097151, 32767, -131072, 131071, 0, 31)


def test_dither_period():
    word, steps = model.dither_next(model.DITHER_SEED), 1
    while word != model.DITHER_SEED:
        word, steps = model.dither_next(word), steps + 1
    assert steps == 2 ** 16 - 1, steps


def step_response_edge(tone, engines=2, step=32 * 8 + 7):
    errors = [0] * step + [-4096] * 200
    tones = quiet_tones()
    tones[tone] = (0, 2 ** 16)
    result = model.simulate(error_lines(errors), enable(tone), tones, flat_banks(), engines=engines)
    return next(edge for edge, value in enumerate(result.phase) if value) - step


def test_output_reaches_phase():
    # R = E + 2 + c and the output shows on cdr_pred_phase at R + 10
    assert step_response_edge(0) == 12
    assert step_response_edge(5) == 17
    assert step_response_edge(8 + 3) == 15


def test_slot_enable_taken_before_read():
    # tone 0 keeps the front end open and adds nothing, tone 7 starts in the frame read at B + 8
    tones = quiet_tones()
    tones[7] = (0, 2 ** 16)
    boundary = 64
    result = model.simulate(error_lines([4096] * 200), enable(0, ka=15, kg=15), tones, flat_banks(),
                            {boundary: enable(0, 7, ka=15, kg=15)}, engines=1)
    assert next(edge for edge, value in enumerate(result.phase) if value) == boundary + 8 + 10


def test_disable_leaves_sum_at_once():
    errors = [(-3000 if (n // 40) % 2 else 3000) for n in range(600)]
    tones = quiet_tones()
    tones[2] = (60000, 2 ** 16)
    boundary = 400
    result = model.simulate(error_lines(errors), enable(2), tones, flat_banks(),
                            {boundary: enable()}, engines=1)
    assert result.phase[boundary + 2] != 0
    assert not any(result.phase[boundary + 3:])


def test_first_slot_clears_state():
    errors = [3000] * 300 + [0] * 500
    tones = quiet_tones()
    tones[1] = (0, 2 ** 16)
    result = model.simulate(error_lines(errors), enable(1), tones, flat_banks(),
                            {400: enable(), 600: enable(1)}, engines=1)
    assert any(result.phase[350:400]), "tone should ring on its old state"
    assert not any(result.phase[600:]), "state not cleared in the first enabled slot"


# interpolator

def test_interpolator_word_by_hand():
    first = [0] * 15 + [5, -7, 3]
    second = [20, -64, -64, -64, -64, -64, -64, -64, -16, 16] + [0] * 8
    words = [model.pack(first, model.SAMPLE_W), model.pack(second, model.SAMPLE_W)]
    banks = flat_banks()
    banks[0][0] = model.pack((10, -20, 63, -64), model.COEF_W)
    banks[2][0] = model.pack((-64,) * 4, model.COEF_W)
    banks[3][0] = model.pack((63,) * 4, model.COEF_W)
    banks[4][0] = model.pack((1, 0, 0, 0), model.COEF_W)
    lines = [Line(0, 0, 0)] * 20 + [Line(1, word, 0) for word in words] + [Line(0, 0, 0)] * 8
    result = model.simulate(lines, Config(1, 0), quiet_tones(), banks, engines=1)

    assert [word.edge for word in result.words] == [25, 26]
    output = [model.field_of(result.words[1].data, n, model.OUT_W) for n in range(model.SAMPLES)]
    # 200 - 60 - 441 - 320 = -621, and -640 - 400 + 189 + 448 = -403
    assert output[0:2] == [-19, -13]
    # 16384 + 16 and -16128 + 16 clip, -16 + 16 and 16 + 16 round half up
    assert output[4:10] == [127, 127, -128, -128, 0, 1]


def test_kept_samples_cleared_when_run_rises():
    word = model.pack([9] * model.SAMPLES, model.SAMPLE_W)
    banks = flat_banks(model.pack((0, 0, 0, 32), model.COEF_W))
    lines = [Line(1, word, 0)] * 40
    result = model.simulate(lines, Config(1, 0), quiet_tones(), banks, {16: Config(0, 0), 24: Config(1, 0)},
                            engines=1)
    captured = [word.captured for word in result.words]
    assert captured == list(range(17)) + list(range(25, 40)), captured
    first = result.words[17].data
    assert [model.field_of(first, n, model.OUT_W) for n in range(4)] == [0, 0, 0, 9]


def test_ramp_by_hand():
    assert model.ramp(0, -4) == [-1, -1, -2, -2, -3, -3, -3, -4, -4]
    assert [model.phase_index(phi) for phi in model.ramp(0, -4)] == [63] * 9
    assert model.ramp(100, 900) == [200, 300, 350, 450, 511, 511, 511, 511, 511]
    assert model.ramp(-2048, -2048) == [-512] * 9
    assert model.phase_index(511) == 31 and model.phase_index(-512) == 32


def test_word_phase_latency():
    step = 24 * 8 + 7
    errors = [0] * step + [-4096] * 100
    tones = quiet_tones()
    tones[0] = (0, 2 ** 16)
    lines = error_lines(errors, valid=1)
    result = model.simulate(lines, enable(0), tones, flat_banks(), engines=1)
    changed = next(word for word in result.words if any(word.index))
    assert changed.captured - step == 15 and changed.edge - step == 20


def test_word_index_from_phase_port():
    # the word captured at T uses the cdr_pred_phase values shown after edges T - 4 and T - 3
    rng = random.Random(5)
    tones = [(rng.randint(60000, 130000), rng.randint(2000, 20000)) for _ in range(model.CONTEXTS)]
    lines = error_lines(random_errors(6, 600), valid=1)
    result = model.simulate(lines, enable(*range(model.CONTEXTS), ka=15, kg=15), tones, flat_banks(), engines=1)
    steps = {abs(result.phase[edge] - result.phase[edge - 1]) for edge in range(1, 600)}
    assert max(steps) > 256, "phase too quiet for this check"
    for word in result.words[8:]:
        phis = model.ramp(result.phase[word.captured - 4], result.phase[word.captured - 3])
        assert word.index == tuple(model.phase_index(phi) for phi in phis), f"word at {word.captured}"


# sizes

def test_package_sizes():
    for name in ("CONTEXTS", "SAMPLES", "PAIRS", "SAMPLE_W", "COEF_W", "OUT_W", "ROWS", "INDEX_W",
                 "ERROR_W", "STATE_W", "LOOP_W", "TONE_W", "PHASE_W", "RAMP_W", "SHIFT_W"):
        assert model.package_parameter(name) == getattr(model, name), name
    assert 1 <= model.ENGINES <= 4


def main(namespace=None):
    """runs the test_ functions of a module's namespace, this one's by default"""
    namespace = globals() if namespace is None else namespace
    tests = [(name, item) for name, item in namespace.items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
