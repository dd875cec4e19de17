# fulmar-rzf reference model

from collections import namedtuple
from operator import mul

LAYERS = 16
ANTENNAS = 64
ITERATIONS = 4
SUBBAND_BEATS = 512

H_WIDTH = 12
V_WIDTH = 16
LAMBDA_WIDTH = 16
QUOT_WIDTH = 18

ONE = 1 << 14
V_LIMITS = (-(1 << 15), (1 << 15) - 1)
S_LIMITS = (-(1 << 18), (1 << 18) - 1)
H_LIMITS = (-(1 << 11), (1 << 11) - 1)
QUOT_MAX = (1 << QUOT_WIDTH) - 1

ALPHA_KIND = 0
BETA_KIND = 1
QUOT_SHIFT = {ALPHA_KIND: 7, BETA_KIND: 3}

POINTS = ("N1", "N2", "N3", "N4", "N5", "N6", "quot")

Result = namedtuple("Result", "weights solutions saturations")


def new_counts():
    return dict.fromkeys(POINTS, 0)


# Narrowing rule

def round_shift(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def narrow(value, shift, limits, counts=None, point=None):
    result = round_shift(value, shift)
    low, high = limits
    if low <= result <= high:
        return result
    if counts is not None:
        counts[point] += 1
    return high if result > high else low


# Quotients

def reciprocal(den):
    if den <= 0:
        raise ValueError("reciprocal needs a positive denominator, got %d" % den)
    e = den.bit_length() - 1
    return ((1 << (e + 18)) // den + 1) >> 1, e


def quot(num, den, k, counts=None):
    if num < 0:
        raise ValueError("quotient needs a non-negative numerator, got %d" % num)
    mantissa, e = reciprocal(den)
    shift = e + k
    value = (num * mantissa + (1 << (shift - 1))) >> shift
    if value <= QUOT_MAX:
        return value
    if counts is not None:
        counts["quot"] += 1
    return QUOT_MAX


def alpha(rho, d, counts=None):
    if d <= 0:
        return 0
    return quot(rho, d, QUOT_SHIFT[ALPHA_KIND], counts)


def beta(rho_next, rho, counts=None):
    if rho <= 0:
        return 0
    return quot(rho_next, rho, QUOT_SHIFT[BETA_KIND], counts)


# One subband

def check_inputs(channel, lam):
    if len(channel) != LAYERS or any(len(row) != ANTENNAS for row in channel):
        raise ValueError("channel must be %d x %d" % (LAYERS, ANTENNAS))
    low, high = H_LIMITS
    for row in channel:
        for re, im in row:
            if not (low <= re <= high and low <= im <= high):
                raise ValueError("channel element (%d, %d) outside Q1.11" % (re, im))
    if not 0 <= lam < (1 << LAMBDA_WIDTH):
        raise ValueError("lambda %d outside U2.14" % lam)


def solve_subband(channel, lam, trace=None):
    """Return weights[a][k] and solutions[k][l] as (re, im) pairs.

    channel[l][a] is (re, im) in Q1.11 and lam is U2.14, both as integers.
    trace, if given, receives (kind, num, den, quot) for every quotient
    that starts the reciprocal.
    """
    check_inputs(channel, lam)
    counts = new_counts()
    layers = range(LAYERS)

    rows_re = [[element[0] for element in row] for row in channel]
    rows_im = [[element[1] for element in row] for row in channel]
    cols_re = [list(column) for column in zip(*rows_re)]
    cols_im = [list(column) for column in zip(*rows_im)]

    solutions = []
    for k in layers:
        # start from x = 0, r = p = e_k
        x_re = [0] * LAYERS
        x_im = [0] * LAYERS
        r_re = [0] * LAYERS
        r_re[k] = ONE
        r_im = [0] * LAYERS
        p_re = list(r_re)
        p_im = [0] * LAYERS
        rho = ONE * ONE

        for _ in range(ITERATIONS):
            # phase 1, q = H^H p
            q_re = []
            q_im = []
            for a in range(ANTENNAS):
                h_re = cols_re[a]
                h_im = cols_im[a]
                q_re.append(narrow(sum(map(mul, h_re, p_re)) + sum(map(mul, h_im, p_im)),
                                   11, V_LIMITS, counts, "N1"))
                q_im.append(narrow(sum(map(mul, h_re, p_im)) - sum(map(mul, h_im, p_re)),
                                   11, V_LIMITS, counts, "N1"))

            # phase 2, s = H q + lambda p
            s_re = []
            s_im = []
            for l in layers:
                h_re = rows_re[l]
                h_im = rows_im[l]
                s_re.append(narrow(8 * (sum(map(mul, h_re, q_re)) - sum(map(mul, h_im, q_im)))
                                   + lam * p_re[l], 18, S_LIMITS, counts, "N2"))
                s_im.append(narrow(8 * (sum(map(mul, h_re, q_im)) + sum(map(mul, h_im, q_re)))
                                   + lam * p_im[l], 18, S_LIMITS, counts, "N2"))

            # step x and r
            d = sum(map(mul, p_re, s_re)) + sum(map(mul, p_im, s_im))
            step = alpha(rho, d, counts)
            if trace is not None and d > 0:
                trace.append((ALPHA_KIND, rho, d, step))
            x_re = [narrow((x << 14) + step * p, 14, V_LIMITS, counts, "N3")
                    for x, p in zip(x_re, p_re)]
            x_im = [narrow((x << 14) + step * p, 14, V_LIMITS, counts, "N3")
                    for x, p in zip(x_im, p_im)]
            r_re = [narrow((r << 10) - step * s, 10, V_LIMITS, counts, "N4")
                    for r, s in zip(r_re, s_re)]
            r_im = [narrow((r << 10) - step * s, 10, V_LIMITS, counts, "N4")
                    for r, s in zip(r_im, s_im)]

            # step p
            rho_next = sum(map(mul, r_re, r_re)) + sum(map(mul, r_im, r_im))
            gain = beta(rho_next, rho, counts)
            if trace is not None and rho > 0:
                trace.append((BETA_KIND, rho_next, rho, gain))
            p_re = [narrow((r << 14) + gain * p, 14, V_LIMITS, counts, "N5")
                    for r, p in zip(r_re, p_re)]
            p_im = [narrow((r << 14) + gain * p, 14, V_LIMITS, counts, "N5")
                    for r, p in zip(r_im, p_im)]
            rho = rho_next

        solutions.append(list(zip(x_re, x_im)))

    # mapping, w_k = H^H x_k
    weights = []
    for a in range(ANTENNAS):
        h_re = cols_re[a]
        h_im = cols_im[a]
        row = []
        for k in layers:
            x_re = [element[0] for element in solutions[k]]
            x_im = [element[1] for element in solutions[k]]
            row.append((narrow(sum(map(mul, h_re, x_re)) + sum(map(mul, h_im, x_im)),
                               11, V_LIMITS, counts, "N6"),
                        narrow(sum(map(mul, h_re, x_im)) - sum(map(mul, h_im, x_re)),
                               11, V_LIMITS, counts, "N6")))
        weights.append(row)

    return Result(weights, solutions, counts)


# Beat packing

def to_field(value, width):
    return value & ((1 << width) - 1)


def from_field(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_channel(channel):
    beats = []
    for a in range(ANTENNAS):
        for m in range(LAYERS // 2):
            even = channel[2 * m][a]
            odd = channel[2 * m + 1][a]
            beats.append(to_field(even[0], 12) | to_field(even[1], 12) << 12
                         | to_field(odd[0], 12) << 24 | to_field(odd[1], 12) << 36)
    return beats


def unpack_channel(beats):
    channel = [[None] * ANTENNAS for _ in range(LAYERS)]
    for index, beat in enumerate(beats):
        a, m = divmod(index, LAYERS // 2)
        channel[2 * m][a] = (from_field(beat, 12), from_field(beat >> 12, 12))
        channel[2 * m + 1][a] = (from_field(beat >> 24, 12), from_field(beat >> 36, 12))
    return channel


def weight_beat_antennas(index):
    """Antennas (low, high) and layer carried by weight beat index."""
    k, rest = divmod(index, 32)
    j, odd = divmod(rest, 2)
    low = 32 * odd + j
    return low, low + 16, k


def pack_weights(weights):
    beats = []
    for index in range(SUBBAND_BEATS):
        low, high, k = weight_beat_antennas(index)
        w_low = weights[low][k]
        w_high = weights[high][k]
        beats.append(to_field(w_low[0], 16) | to_field(w_low[1], 16) << 16
                     | to_field(w_high[0], 16) << 32 | to_field(w_high[1], 16) << 48)
    return beats


def unpack_weights(beats):
    weights = [[None] * LAYERS for _ in range(ANTENNAS)]
    for index, beat in enumerate(beats):
        low, high, k = weight_beat_antennas(index)
        weights[low][k] = (from_field(beat, 16), from_field(beat >> 16, 16))
        weights[high][k] = (from_field(beat >> 32, 16), from_field(beat >> 48, 16))
    return weights
