import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import solver  # noqa: E402

MASK = 0xFFFFFFFF


def clip32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def process(rng, order):
    carriers = [(rng.uniform(0.05, 1.0), rng.uniform(-0.5, 0.5)) for _ in range(rng.randint(0, 3))]
    noise = rng.uniform(1e-4, 1.0)
    scale = 2 ** rng.uniform(8, 28)
    lags = solver.process_lags(carriers, noise, order, scale)
    # lag errors of the size a finite gap leaves
    spread = rng.choice([0, 1e-4, 1e-3])
    return [(clip32(i + round(rng.gauss(0, spread * lags[0][0]))), clip32(q + round(rng.gauss(0, spread * lags[0][0])))) if k else (i, 0) for k, (i, q) in enumerate(lags)]


def gap(rng, order):
    shape = rng.choice(list(solver.SCENES.values()))
    snr = rng.choice((20, 30, 40))
    level = rng.uniform(2e3, 1.2e5)
    carriers = [(p * level, f + rng.uniform(-0.02, 0.02)) for p, f in shape]
    noise = level / 10 ** (snr / 10) if shape else level
    samples = solver.quantized_samples(carriers, noise, 1024 + order, rng)
    return solver.window_lags(samples, order, order)


def dyadic(rng, order):
    # lags built from dyadic reflection coefficients, so products land on rounding ties
    from fractions import Fraction
    choices = [Fraction(n, 8) for n in range(-7, 8)]
    power = Fraction(1 << 26)
    taps = []
    lags = [(power, Fraction(0))]
    for m in range(1, order + 1):
        while True:
            k = (rng.choice(choices), rng.choice(choices))
            if k[0] ** 2 + k[1] ** 2 < Fraction(3, 4):
                break
        acc_i = acc_q = Fraction(0)
        for j, (a_i, a_q) in enumerate(taps, 1):
            r_i, r_q = lags[m - j]
            acc_i += a_i * r_i - a_q * r_q
            acc_q += a_i * r_q + a_q * r_i
        lags.append((-k[0] * power - acc_i, -k[1] * power - acc_q))
        updated = []
        for j in range(1, m):
            b_i, b_q = taps[m - j - 1]
            a_i, a_q = taps[j - 1]
            updated.append((a_i + k[0] * b_i + k[1] * b_q, a_q + k[1] * b_i - k[0] * b_q))
        taps = updated + [k]
        power *= 1 - k[0] ** 2 - k[1] ** 2
    return [(clip32(round(i)), clip32(round(q))) for i, q in lags]


def structured(order):
    cases = []
    cases.append(solver.process_lags([], 1.0, order, 2 ** 20))
    cases.append(solver.process_lags([(1e4, 0.11)], 1.0, order, 2 ** 14))
    cases.append(solver.process_lags([(500.0, 0.07), (500.0, -0.19)], 1.0, order, 2 ** 16))
    cases.append([((1 << 31) - 1, 0)] + [((1 << 31) - 1 - 5 * k, 0) for k in range(1, order + 1)])
    cases.append([(1, 0)] + [(0, 0)] * order)
    cases.append([(3, 0)] + [(1, -1)] * order)
    cases.append([(1 << 20, 0)] + [(-(1 << 31), (1 << 31) - 1)] * order)
    cases.append([(0, 0)] + [(5, 5)] * order)
    cases.append([(-100, 0)] + [(5, 5)] * order)
    cases.append([(1000, 0), (1100, 0)] + [(0, 0)] * (order - 1))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pred-order", type=int, required=True)
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    records = []
    orders = sorted({1, 8, 10, 12, args.pred_order} & set(range(1, args.pred_order + 1)))
    for order in orders:
        sets = structured(order)
        sets += [process(rng, order) for _ in range(args.random)]
        sets += [dyadic(rng, order) for _ in range(max(4, args.random // 4))]
        sets += [gap(rng, order) for _ in range(max(2, args.random // 8))]
        sets += [[(rng.randint(-(1 << 31), (1 << 31) - 1), rng.randint(-(1 << 31), (1 << 31) - 1)) for _ in range(order + 1)] for _ in range(3)]
        for index, lags in enumerate(sets):
            taps, abandoned = solver.solve(lags, order, args.pred_order)
            records.append((index & 1, order, abandoned, lags, taps))
    with open(args.out, "w") as handle:
        for chan, order, abandoned, lags, taps in records:
            handle.write(f"{(chan << 8) | (order << 4) | int(abandoned):08x}\n")
            full = lags + [(0, 0)] * (args.pred_order + 1 - len(lags))
            for i, q in full:
                handle.write(f"{i & MASK:08x}\n{q & MASK:08x}\n")
            for tap in (taps if not abandoned else [(0, 0)] * args.pred_order):
                handle.write(f"{solver.tap_word(tap):08x}\n")
    abandoned = sum(1 for r in records if r[2])
    print(f"{len(records)} cases, {abandoned} abandoned, orders {orders}")


if __name__ == "__main__":
    main()
