#!/usr/bin/env python3
# fulmar-rzf reference model self-check

import os
import random
import sys
import traceback
from fractions import Fraction
from math import floor

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rzf_model as model  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def zero_channel():
    return [[(0, 0)] * model.ANTENNAS for _ in range(model.LAYERS)]


def random_channel(rng, rms):
    def part():
        return max(-2048, min(2047, int(floor(rng.gauss(0.0, rms) + 0.5))))

    return [[(part(), part()) for _ in range(model.ANTENNAS)] for _ in range(model.LAYERS)]


def true_round(value, shift):
    # round half away from zero on exact rationals
    scaled = Fraction(abs(value), 1 << shift)
    magnitude = floor(scaled + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def formula_quot(num, den, k):
    # the quotient rule restated with rationals, R = round half up of 2^(e+17) / D
    e = den.bit_length() - 1
    mantissa = floor(Fraction(1 << (e + 17), den) + Fraction(1, 2))
    return min(model.QUOT_MAX, floor(Fraction(num * mantissa, 1 << (e + k)) + Fraction(1, 2)))


# Narrowing rule

@test
def rounding_hand_values():
    cases = [
        (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1), (2, 1, 1), (-2, 1, -1),
        (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2), (7, 2, 2), (-7, 2, -2),
        (0, 11, 0), (1023, 11, 0), (1024, 11, 1), (-1023, 11, 0), (-1024, 11, -1),
        (3 << 17, 18, 2), (-(3 << 17), 18, -2), ((5 << 13) - 1, 14, 2), (-(5 << 13) + 1, 14, -2),
    ]
    for value, shift, result in cases:
        expect(model.round_shift(value, shift) == result,
               "round(%d, %d) gave %d, expected %d" % (value, shift, model.round_shift(value, shift), result))


@test
def rounding_random_values():
    rng = random.Random(11)
    for _ in range(20000):
        shift = rng.choice((10, 11, 14, 18))
        value = rng.randint(-(1 << 39), (1 << 39) - 1)
        if rng.random() < 0.3:
            value = (value >> shift << shift) | (1 << (shift - 1))
        expect(model.round_shift(value, shift) == true_round(value, shift),
               "round(%d, %d) differs from half away from zero" % (value, shift))


@test
def narrowing_saturation():
    top = (1 << 15) - 1
    cases = [
        ((top << 11) + (1 << 10) - 1, 11, model.V_LIMITS, top, 0),
        ((top << 11) + (1 << 10), 11, model.V_LIMITS, top, 1),
        (-(1 << 26), 11, model.V_LIMITS, -(1 << 15), 0),
        (-(1 << 26) - (1 << 10) + 1, 11, model.V_LIMITS, -(1 << 15), 0),
        (-(1 << 26) - (1 << 10), 11, model.V_LIMITS, -(1 << 15), 1),
        ((1 << 39) - 1, 14, model.V_LIMITS, top, 1),
        (-(1 << 39), 10, model.V_LIMITS, -(1 << 15), 1),
        (((1 << 18) - 1) << 18, 18, model.S_LIMITS, (1 << 18) - 1, 0),
        ((((1 << 18) - 1) << 18) + (1 << 17), 18, model.S_LIMITS, (1 << 18) - 1, 1),
        (-(1 << 36) - (1 << 17), 18, model.S_LIMITS, -(1 << 18), 1),
    ]
    for value, shift, limits, result, events in cases:
        counts = model.new_counts()
        got = model.narrow(value, shift, limits, counts, "N2")
        expect(got == result, "narrow(%d, %d) gave %d, expected %d" % (value, shift, got, result))
        expect(counts["N2"] == events, "narrow(%d, %d) counted %d saturations, expected %d"
               % (value, shift, counts["N2"], events))


# Quotients

@test
def reciprocal_range():
    rng = random.Random(12)
    dens = [1, 2, 3, (1 << 39) - 1] + [rng.randint(1, (1 << rng.randint(1, 39)) - 1) for _ in range(5000)]
    for den in dens:
        mantissa, e = model.reciprocal(den)
        expect(1 << 16 <= mantissa <= 1 << 17, "R = %d out of range for D = %d" % (mantissa, den))
        expect(1 << e <= den < 1 << (e + 1), "e = %d wrong for D = %d" % (e, den))


@test
def quot_against_rationals():
    # Unclamped, |quot - T| <= 1/2 + T 2^-17 for T = N 2^(17-k) / D, because
    # R carries at most half an LSB of error over a mantissa of at least 2^16.
    rng = random.Random(13)
    for _ in range(20000):
        k = rng.choice((3, 7))
        den = rng.randint(1, (1 << rng.randint(1, 39)) - 1)
        num = rng.randint(0, (1 << rng.randint(0, 40)) - 1)
        value = model.quot(num, den, k)
        expect(value == formula_quot(num, den, k), "quot(%d, %d, %d) breaks the rule" % (num, den, k))
        true = Fraction(num << (17 - k), den)
        bound = Fraction(1, 2) + min(true, 1 << 18) / (1 << 17)
        expect(abs(value - min(true, model.QUOT_MAX)) <= bound,
               "quot(%d, %d, %d) = %d is %s from %s" % (num, den, k, value, float(abs(value - true)), float(true)))


@test
def quot_hand_values():
    cases = [
        (0, 1, 3, 0), (1, 1, 3, 1 << 14), (15, 1, 3, 15 << 14), (16, 1, 3, model.QUOT_MAX),
        (1 << 28, 1 << 24, 7, 1 << 14), (1 << 28, 1 << 26, 7, 1 << 12), (1 << 28, 1 << 28, 3, 1 << 14),
        (0, (1 << 39) - 1, 7, 0), ((1 << 40) - 1, 1, 7, model.QUOT_MAX),
    ]
    for num, den, k, result in cases:
        counts = model.new_counts()
        value = model.quot(num, den, k, counts)
        expect(value == result, "quot(%d, %d, %d) gave %d, expected %d" % (num, den, k, value, result))
        expect(counts["quot"] == (result == model.QUOT_MAX), "quot clamp count wrong for N = %d" % num)


@test
def quotients_skip_the_reciprocal():
    for d in (0, -1, -(1 << 39)):
        expect(model.alpha(1 << 28, d) == 0, "alpha not 0 for d = %d" % d)
    for rho_next in (0, 1, 1 << 28):
        expect(model.beta(rho_next, 0) == 0, "beta not 0 for rho = 0")
    expect(model.alpha(1 << 28, 1 << 24) == 1 << 14, "alpha wrong for d = 1.0")
    expect(model.beta(1 << 27, 1 << 28) == 1 << 13, "beta wrong for a ratio of 0.5")


# One subband

@test
def zero_channel_gives_zero_weights():
    for lam in (0, 1 << 14, (1 << 16) - 1):
        result = model.solve_subband(zero_channel(), lam)
        expect(all(w == (0, 0) for row in result.weights for w in row), "weights not zero at lambda %d" % lam)
        expect(result.saturations["N6"] == 0, "N6 saturated on a zero channel")


@test
def zero_channel_saturations():
    # p = r + p doubles e_k in every iteration, so N5 clamps once a layer and iteration
    result = model.solve_subband(zero_channel(), 0)
    expected = dict(model.new_counts(), N5=model.LAYERS * model.ITERATIONS)
    expect(result.saturations == expected, "saturations %s, expected %s" % (result.saturations, expected))
    result = model.solve_subband(zero_channel(), 1 << 14)
    expect(all(w == (1 << 14, 0) if l == k else w == (0, 0)
               for k, x in enumerate(result.solutions) for l, w in enumerate(x)),
           "x is not e_k for H = 0 and lambda = 1.0")
    expect(not any(result.saturations.values()), "saturations %s for lambda = 1.0" % result.saturations)


@test
def single_row_solution():
    layer = 6
    channel = zero_channel()
    channel[layer] = [(512, 0)] * model.ANTENNAS
    result = model.solve_subband(channel, 0)
    x = result.solutions[layer]
    expect(x[layer] == (4096, 0), "x = %s on the layer, expected 0.25 (4096)" % (x[layer],))
    expect(all(w == (0, 0) for l, w in enumerate(x) if l != layer), "x not zero off the layer")
    for a in range(model.ANTENNAS):
        for k in range(model.LAYERS):
            expected = (1024, 0) if k == layer else (0, 0)
            expect(result.weights[a][k] == expected,
                   "w[%d][%d] = %s, expected %s" % (a, k, result.weights[a][k], expected))


@test
def random_subband_tracks_float():
    import numpy as np

    rng = random.Random(14)
    channel = random_channel(rng, 256)
    lam = 4096
    result = model.solve_subband(channel, lam)
    expect(not any(result.saturations.values()), "saturations %s" % result.saturations)
    h = np.array([[complex(*e) for e in row] for row in channel]) / 2.0 ** 11
    w = np.array([[complex(*e) for e in row] for row in result.weights]) / 2.0 ** 14
    exact = h.conj().T @ np.linalg.inv(h @ h.conj().T + lam / 2.0 ** 14 * np.eye(16))
    error = np.linalg.norm(w - exact) / np.linalg.norm(exact)
    expect(error < 0.1, "relative error %.3g against the exact solution" % error)


@test
def trace_records_started_quotients():
    trace = []
    model.solve_subband(zero_channel(), 1 << 14, trace)
    # only iteration 0 has d > 0 and rho > 0, once a layer
    expect(len(trace) == 2 * model.LAYERS, "%d quotients traced, expected %d" % (len(trace), 2 * model.LAYERS))
    expect(all(entry == (model.ALPHA_KIND, 1 << 28, 1 << 24, 1 << 14) for entry in trace[0::2]),
           "alpha trace wrong")
    expect(all(entry == (model.BETA_KIND, 0, 1 << 28, 0) for entry in trace[1::2]), "beta trace wrong")


# Beat packing

@test
def channel_beat_layout():
    channel = zero_channel()
    channel[3][5] = (1, -1)
    channel[2][5] = (-2048, 2047)
    beats = model.pack_channel(channel)
    expect(len(beats) == model.SUBBAND_BEATS, "channel beat count")
    expect(beats[8 * 5 + 1] == 0xfff001_7ff800, "beat 41 is %012x" % beats[8 * 5 + 1])
    expect(not any(beat for index, beat in enumerate(beats) if index != 41), "stray channel bits")
    rng = random.Random(15)
    channel = random_channel(rng, 1000)
    expect(model.unpack_channel(model.pack_channel(channel)) == channel, "channel round trip")


@test
def weight_beat_layout():
    weights = [[(0, 0)] * model.LAYERS for _ in range(model.ANTENNAS)]
    weights[33][2] = (-1, 2)
    weights[49][2] = (3, -32768)
    weights[4][0] = (0x1234, 0)
    weights[20][0] = (0, 0x7fff)
    beats = model.pack_weights(weights)
    expect(len(beats) == model.SUBBAND_BEATS, "weight beat count")
    expect(beats[32 * 2 + 2 * 1 + 1] == 0x8000_0003_0002_ffff, "beat 67 is %016x" % beats[67])
    expect(beats[2 * 4] == 0x7fff_0000_0000_1234, "beat 8 is %016x" % beats[8])
    expect(sum(1 for beat in beats if beat) == 2, "stray weight bits")
    rng = random.Random(16)
    weights = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.LAYERS)]
               for _ in range(model.ANTENNAS)]
    expect(model.unpack_weights(model.pack_weights(weights)) == weights, "weight round trip")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=1, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
