#!/usr/bin/env python3
# fulmar-rzf weights against floating point

import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rzf_model as model  # noqa: E402

RANDOM_CASES = ("workload", "stalls", "lambda_pair")

# Loose bounds that catch a broken model or file, not a measurement.
CG_BOUND = 5e-3
EXACT_BOUND = 0.1


def read_hex(case, name):
    path = os.path.join(gen_cases.CASES_DIR, case, name)
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(case):
    count = read_hex(case, "meta.hex")[0]
    lambdas = read_hex(case, "lambda.hex")
    chin = read_hex(case, "chin.hex")
    wout = read_hex(case, "wout.hex")
    if len(lambdas) != count or len(chin) != 512 * count or len(wout) != 512 * count:
        raise ValueError("%s: file lengths do not match %d subbands" % (case, count))
    beats = model.SUBBAND_BEATS
    return [(model.unpack_channel(chin[beats * index:beats * (index + 1)]),
             lambdas[index],
             model.unpack_weights(wout[beats * index:beats * (index + 1)]))
            for index in range(count)]


def to_complex(pairs, scale):
    return np.array([[complex(re, im) for re, im in row] for row in pairs]) / scale


def float_cg(channel, lam):
    layers = channel.shape[0]
    solutions = np.zeros((layers, layers), dtype=complex)
    for k in range(layers):
        x = np.zeros(layers, dtype=complex)
        r = np.zeros(layers, dtype=complex)
        r[k] = 1.0
        p = r.copy()
        rho = 1.0
        for _ in range(model.ITERATIONS):
            s = channel @ (channel.conj().T @ p) + lam * p
            d = np.vdot(p, s).real
            step = rho / d if d > 0 else 0.0
            x = x + step * p
            r = r - step * s
            rho_next = np.vdot(r, r).real
            gain = rho_next / rho if rho > 0 else 0.0
            p = r + gain * p
            rho = rho_next
        solutions[:, k] = x
    return channel.conj().T @ solutions


def exact_rzf(channel, lam):
    gram = channel @ channel.conj().T + lam * np.eye(channel.shape[0])
    return channel.conj().T @ np.linalg.inv(gram)


def relative(a, b):
    return np.linalg.norm(a - b) / np.linalg.norm(b)


def main():
    failures = 0

    # compare the random cases
    print("case         sb  lambda   model-cg  model-rzf  cg-rzf")
    for case in RANDOM_CASES:
        for index, (channel, lam, weights) in enumerate(read_case(case)):
            if model.solve_subband(channel, lam).weights != weights:
                print("FAIL: %s subband %d wout.hex differs from the model" % (case, index))
                failures += 1
            h = to_complex(channel, 2.0 ** 11)
            w = to_complex(weights, 2.0 ** 14)
            value = lam / 2.0 ** 14
            cg = float_cg(h, value)
            rzf = exact_rzf(h, value)
            to_cg = relative(w, cg)
            to_rzf = relative(w, rzf)
            print("%-12s %2d  %.4f   %.2e   %.2e   %.2e" % (
                case, index, value, to_cg, to_rzf, relative(cg, rzf)))
            if to_cg > CG_BOUND or to_rzf > EXACT_BOUND:
                print("FAIL: %s subband %d is too far from floating point" % (case, index))
                failures += 1

    # check the single layer row of corner_b
    channel, lam, weights = read_case("corner_b")[2]
    layer = gen_cases.SINGLE_ROW_LAYER
    column = [weights[a][layer] for a in range(model.ANTENNAS)]
    others = [weights[a][k] for a in range(model.ANTENNAS) for k in range(model.LAYERS) if k != layer]
    values = sorted(set(column))
    print("corner_b sb 2 layer %d: weights %s, other layers %s" % (
        layer, ", ".join("%.6f%+.6fj" % (re / 2.0 ** 14, im / 2.0 ** 14) for re, im in values),
        "all zero" if not any(any(w) for w in others) else "NOT zero"))
    if values != [(1024, 0)] or any(any(w) for w in others):
        print("FAIL: corner_b single-row weights are not 0.0625 on layer %d" % layer)
        failures += 1

    if failures:
        print("%d checks failed" % failures)
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
