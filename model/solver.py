import cmath
import math
import random
import sys

OPERAND_BITS = 18
FRACTION_BITS = 16
MANTISSA_MAX = (1 << 17) - 1
RECIPROCAL_DIVIDEND = (1 << 33) - 1
EXPONENT_MAX = 31
TAP_SHIFT = FRACTION_BITS - 11


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    # right shifts round half up, left shifts are exact
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def normalize(value, shift):
    return saturate(round_shift(value, shift), OPERAND_BITS)


def reciprocal(mantissa):
    return RECIPROCAL_DIVIDEND // mantissa


def solve_trace(lags, order, pred_order):
    """Return (taps, abandoned, trace) with the intermediate values of each order."""
    if not 1 <= order <= pred_order:
        raise ValueError("order out of range")
    trace = []
    lag0 = lags[0][0]
    if lag0 <= 0:
        return None, True, trace

    # lag normalization
    shift = lag0.bit_length() - 17
    mantissa = normalize(lag0, shift)
    exponent = 0
    lag = [None] + [(normalize(i, shift), normalize(q, shift)) for i, q in lags[1:order + 1]]
    trace.append({"shift": shift, "mantissa": mantissa, "lags": lag[1:]})

    taps = [None] + [(0, 0)] * order
    numerator_i = lag[1][0] << FRACTION_BITS
    numerator_q = lag[1][1] << FRACTION_BITS

    for m in range(1, order + 1):
        inverse = reciprocal(mantissa)

        # reflection coefficient
        n_shift = FRACTION_BITS - exponent
        n_i = normalize(numerator_i, n_shift)
        n_q = normalize(numerator_q, n_shift)
        k_i = normalize(-n_i * inverse, 17)
        k_q = normalize(-n_q * inverse, 17)

        # error power
        power = (mantissa << 16) + k_i * n_i + k_q * n_q
        step = {"order": m, "reciprocal": inverse, "n": (n_i, n_q), "k": (k_i, k_q), "power": power}
        trace.append(step)
        if power <= 0:
            return None, True, trace
        top = power.bit_length() - 1
        mantissa = normalize(power, top - 16)
        exponent = min(EXPONENT_MAX, exponent + 32 - top)
        step["mantissa"] = mantissa
        step["exponent"] = exponent

        # step-up
        updated = taps[:]
        for j in range(1, m):
            b_i, b_q = taps[m - j]
            p_i = k_i * b_i + k_q * b_q
            p_q = k_q * b_i - k_i * b_q
            updated[j] = (saturate(taps[j][0] + round_shift(p_i, 16), OPERAND_BITS),
                          saturate(taps[j][1] + round_shift(p_q, 16), OPERAND_BITS))
        updated[m] = (k_i, k_q)
        taps = updated
        step["taps"] = taps[1:m + 1]

        # next numerator
        if m < order:
            numerator_i = lag[m + 1][0] << FRACTION_BITS
            numerator_q = lag[m + 1][1] << FRACTION_BITS
            for j in range(1, m + 1):
                a_i, a_q = taps[j]
                r_i, r_q = lag[m + 1 - j]
                numerator_i += a_i * r_i - a_q * r_q
                numerator_q += a_i * r_q + a_q * r_i
            step["numerator"] = (numerator_i, numerator_q)

    words = []
    for j in range(1, pred_order + 1):
        if j <= order:
            words.append((saturate(round_shift(taps[j][0], TAP_SHIFT), 16),
                          saturate(round_shift(taps[j][1], TAP_SHIFT), 16)))
        else:
            words.append((0, 0))
    return words, False, trace


def solve(lags, order, pred_order):
    taps, abandoned, _ = solve_trace(lags, order, pred_order)
    return taps, abandoned


def tap_word(tap):
    return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)


# self-check against double precision


def levinson(lags, order):
    r = [complex(i, q) for i, q in lags]
    power = r[0].real
    taps = [0j] * (order + 1)
    for m in range(1, order + 1):
        acc = r[m] + sum(taps[j] * r[m - j] for j in range(1, m))
        k = -acc / power
        updated = taps[:]
        for j in range(1, m):
            updated[j] = taps[j] + k * taps[m - j].conjugate()
        updated[m] = k
        taps = updated
        power *= 1 - abs(k) ** 2
    return taps[1:], power


def process_lags(carriers, noise_power, order, scale):
    lags = []
    for k in range(order + 1):
        value = sum(p * cmath.exp(2j * math.pi * f * k) for p, f in carriers)
        if k == 0:
            value += noise_power
        lags.append((round(value.real * scale), round(value.imag * scale)))
    return lags


def process_gain(carriers, noise_power, taps):
    power_in = sum(p for p, f in carriers) + noise_power
    power_out = noise_power * (1 + sum(abs(t) ** 2 for t in taps))
    for p, f in carriers:
        response = 1 + sum(t * cmath.exp(-2j * math.pi * f * k) for k, t in enumerate(taps, 1))
        power_out += p * abs(response) ** 2
    return 10 * math.log10(power_in / power_out)


def window_lags(samples, order, start, length=1024):
    lags = []
    for k in range(order + 1):
        total = 0
        for n in range(start, start + length):
            total += samples[n] * samples[n - k].conjugate()
        lags.append((int(total.real), int(total.imag)))
    return lags


def quantized_samples(carriers, noise_power, count, rng):
    phases = [rng.random() * 2 * math.pi for _ in carriers]
    sigma = math.sqrt(noise_power / 2)
    out = []
    for n in range(count):
        value = complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        for (p, f), phase in zip(carriers, phases):
            value += math.sqrt(p) * cmath.exp(1j * (2 * math.pi * f * n + phase))
        out.append(complex(max(-512, min(511, round(value.real))), max(-512, min(511, round(value.imag)))))
    return out


def sample_gain(samples, taps, start, length):
    power_in = power_out = 0.0
    for n in range(start, start + length):
        error = samples[n] + sum(t * samples[n - k] for k, t in enumerate(taps, 1))
        power_in += abs(samples[n]) ** 2
        power_out += abs(error) ** 2
    return 10 * math.log10(power_in / power_out)


SCENES = {
    "white": [],
    "one carrier": [(1.0, 0.11)],
    "two carriers": [(0.5, 0.07), (0.5, -0.19)],
    "two close carriers": [(0.5, 0.07), (0.5, 0.085)],
}


def gain_table(order, rng):
    rows = []
    for name, shape in SCENES.items():
        for snr in ((None,) if not shape else (20, 30, 40)):
            carriers = [(p * 9e4, f) for p, f in shape]
            noise = 9e4 if not shape else 9e4 / 10 ** (snr / 10)
            lags = process_lags(carriers, noise, order, 1024)
            reference, _ = levinson(lags, order)
            taps, abandoned = solve(lags, order, order)
            fixed = None if abandoned else process_gain(carriers, noise, [complex(i, q) / 2048 for i, q in taps])
            window = []
            for trial in range(3):
                samples = quantized_samples(carriers, noise, 1024 + 2048 + order, rng)
                lags_w = window_lags(samples, order, order)
                taps_w, abandoned_w = solve(lags_w, order, order)
                double_w, _ = levinson(lags_w, order)
                window.append((sample_gain(samples, double_w, 1024 + order, 2048),
                               None if abandoned_w else sample_gain(samples, [complex(i, q) / 2048 for i, q in taps_w], 1024 + order, 2048)))
            rows.append((name, snr, process_gain(carriers, noise, reference), fixed, window))
    return rows


def self_check():
    rng = random.Random(7)
    worst = 0.0
    for trial in range(200):
        order = rng.randint(1, 12)
        carriers = [(rng.uniform(0.1, 1.0), rng.uniform(-0.5, 0.5)) for _ in range(rng.randint(0, 2))]
        scale = 2 ** rng.randint(10, 28)
        lags = process_lags(carriers, rng.uniform(0.05, 1.0), order, scale)
        reference, _ = levinson(lags, order)
        taps, abandoned = solve(lags, order, 12)
        assert not abandoned, "positive definite lags were abandoned"
        for got, want in zip(taps, reference):
            error = abs(complex(*got) / 2048 - want)
            if abs(want.real) < 1.99 and abs(want.imag) < 1.99:
                worst = max(worst, error)
    assert worst < 2 ** -6, f"tap error {worst} against double precision"
    assert solve([(0, 0)] + [(1, 1)] * 10, 10, 10)[1]
    assert solve([(-5, 0)] + [(1, 1)] * 10, 10, 10)[1]
    assert solve([(1000, 0), (1100, 0)], 1, 8)[1]
    print(f"largest tap error against double precision over 200 solves: {worst:.2e}")
    for name, snr, reference, fixed, window in gain_table(10, rng):
        label = name if snr is None else f"{name}, {snr} dB"
        fixed_text = "abandoned" if fixed is None else f"{fixed:.2f}"
        window_text = " ".join(f"{d:.2f}/{'abandoned' if f is None else f'{f:.2f}'}" for d, f in window)
        print(f"{label:30s} double {reference:6.2f} fixed {fixed_text:>9s}   one gap: {window_text}")


if __name__ == "__main__":
    sys.exit(self_check())
