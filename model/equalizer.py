"""Bit-exact model of the burst equalizer (brx_equalizer)."""

EQ_CFG_RESET = 0x9082

UNIT = 256
SOFT_SHIFT = 4
PREAMBLE_SCALE = 16
TAP_FRACTION = 13
FFE_TAPS = 8
CENTRE_TAP = 3
NP_TAPS = 2
FFE_STEP_BASE = 12
NP_STEP_BASE = 6
TRAINING_GEAR = 2
SHIFT_OFFSET = -5
SHIFT_MIN = -8
SHIFT_MAX = 7
CENTRE_SHIFT = 14
SAT = 32767

QPSK = 0
QAM16 = 1
QAM64 = 2


def decode_cfg(cfg):
    """Fields of an EQ_CFG value, with PRE_LEN limited to 8..128."""
    modulation = cfg & 0x3
    if modulation == 3:
        modulation = QAM64
    pre_len = min(max((cfg >> 2) & 0xFF, 8), 128)
    return {
        "mod": modulation,
        "pre_len": pre_len,
        "mu_ffe": (cfg >> 10) & 0x7,
        "mu_np": (cfg >> 13) & 0x7,
    }


def sat16(value):
    return max(-SAT, min(SAT, value))


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def slice_axis(z, modulation):
    if modulation == QPSK:
        level = -4 if z < 0 else 4
    elif modulation == QAM16:
        level = max(-6, min(6, 4 * (z >> 10) + 2))
    else:
        level = max(-7, min(7, 2 * (z >> 9) + 1))
    return level * UNIT


def soft_axis(z):
    return max(-127, min(127, round_shift(z, SOFT_SHIFT)))


def normalize_sample(x, shift):
    x = sat16(x)
    if shift >= 0:
        return sat16(round_shift(x, shift))
    return sat16(x << -shift)


def estimate(samples, preamble, pre_len):
    """Preamble correlation and the centre tap.

    Returns (centre_tap, sample_shift) with centre_tap an (I, Q) pair in
    Q2.13 and sample_shift the right shift applied to every burst sample.
    """
    corr_i = 0
    corr_q = 0
    energy = 0
    for k in range(pre_len):
        x = (sat16(samples[2 * k][0]), sat16(samples[2 * k][1]))
        p = preamble[k]
        product = cmul(x, conj(p))
        corr_i += product[0]
        corr_q += product[1]
        energy += cmul(p, conj(p))[0]

    corr_shift = 0
    while not (fits(corr_i, 15) and fits(corr_q, 15)):
        corr_i >>= 1
        corr_q >>= 1
        corr_shift += 1
    while fits(corr_i, 14) and fits(corr_q, 14) and (corr_i or corr_q):
        corr_i <<= 1
        corr_q <<= 1
        corr_shift -= 1

    energy_shift = 0
    while energy >= 1 << 15:
        energy >>= 1
        energy_shift += 1
    while 0 < energy < 1 << 14:
        energy <<= 1
        energy_shift -= 1

    magnitude = corr_i * corr_i + corr_q * corr_q
    ratio = (energy << 26) // magnitude if magnitude else 0

    sample_shift = corr_shift - energy_shift + SHIFT_OFFSET
    sample_shift = max(SHIFT_MIN, min(SHIFT_MAX, sample_shift))
    centre = (sat16(round_shift(corr_i * ratio, CENTRE_SHIFT)),
              sat16(round_shift(-corr_q * ratio, CENTRE_SHIFT)))
    return centre, sample_shift


def equalize_burst(samples, preamble, cfg, trace=None):
    """Soft decisions of one burst, one (I, Q) pair per payload symbol."""
    settings = decode_cfg(cfg)
    modulation = settings["mod"]
    pre_len = settings["pre_len"]
    ffe_step = settings["mu_ffe"] + FFE_STEP_BASE
    np_step = settings["mu_np"] + NP_STEP_BASE

    length = len(samples) & ~1
    symbols = length // 2
    if symbols <= pre_len:
        return []

    centre, shift = estimate(samples, preamble, pre_len)

    def sample(index):
        if index < 0 or index >= length:
            return (0, 0)
        x = samples[index]
        return (normalize_sample(x[0], shift), normalize_sample(x[1], shift))

    ffe = [(0, 0)] * FFE_TAPS
    ffe[CENTRE_TAP] = centre
    noise = [(0, 0)] * NP_TAPS
    zero = (0, 0)
    y1 = d1 = v1 = e1 = v2 = v3 = zero
    result = []

    def update(tap, error, regressor, step):
        product = cmul(error, conj(regressor))
        return (sat16(tap[0] - round_shift(product[0], step)),
                sat16(tap[1] - round_shift(product[1], step)))

    for k in range(symbols):
        # lms step from the previous symbol
        step = ffe_step - TRAINING_GEAR if k <= pre_len else ffe_step
        for j in range(FFE_TAPS):
            ffe[j] = update(ffe[j], v1, sample(2 * k + 1 - j), step)
        noise[0] = update(noise[0], e1, v2, np_step)
        noise[1] = update(noise[1], e1, v3, np_step)

        # filters
        acc_i = 0
        acc_q = 0
        for j in range(FFE_TAPS):
            product = cmul(ffe[j], sample(2 * k + 3 - j))
            acc_i += product[0]
            acc_q += product[1]
        y = (sat16(round_shift(acc_i, TAP_FRACTION)),
             sat16(round_shift(acc_q, TAP_FRACTION)))
        first = cmul(noise[0], y1)
        second = cmul(noise[1], v2)
        prediction = (sat16(round_shift(first[0] + second[0], TAP_FRACTION)),
                      sat16(round_shift(first[1] + second[1], TAP_FRACTION)))
        partial = (y[0] + prediction[0], y[1] + prediction[1])
        newest = cmul(noise[0], d1)
        newest = (sat16(round_shift(newest[0], TAP_FRACTION)),
                  sat16(round_shift(newest[1], TAP_FRACTION)))

        # closing cycle
        z = (partial[0] - newest[0], partial[1] - newest[1])
        if k < pre_len:
            p = preamble[k]
            d = (p[0] * PREAMBLE_SCALE, p[1] * PREAMBLE_SCALE)
        else:
            d = (slice_axis(z[0], modulation), slice_axis(z[1], modulation))

        v = (sat16(y[0] - d[0]), sat16(y[1] - d[1]))
        e = (sat16(z[0] - d[0]), sat16(z[1] - d[1]))
        v3, v2, v1, e1, y1, d1 = v2, v1, v, e, y, d

        if trace is not None:
            trace.append({"k": k, "z": z, "d": d, "y": y,
                          "ffe": list(ffe), "noise": list(noise)})
        if k >= pre_len:
            result.append((soft_axis(z[0]), soft_axis(z[1])))
    return result


def constellation(modulation):
    """Decision levels of one axis in preamble (soft decision) units."""
    step = UNIT // PREAMBLE_SCALE
    if modulation == QPSK:
        levels = [-4, 4]
    elif modulation == QAM16:
        levels = [-6, -2, 2, 6]
    else:
        levels = [-7, -5, -3, -1, 1, 3, 5, 7]
    return [level * step for level in levels]


def hard_decision(soft, modulation):
    levels = constellation(modulation)
    return min(levels, key=lambda level: abs(level - soft))


def _self_check():
    import cmath
    import math
    import random

    generator = random.Random(7)
    modulation = QAM64
    pre_len = 32
    cfg = (4 << 13) | (4 << 10) | (pre_len << 2) | modulation
    levels = constellation(modulation)
    qpsk = constellation(QPSK)
    payload = 400
    symbols = [(generator.choice(qpsk), generator.choice(qpsk))
               for _ in range(pre_len)]
    symbols += [(generator.choice(levels), generator.choice(levels))
                for _ in range(payload)]
    preamble = symbols[:pre_len] + [(0, 0)] * (128 - pre_len)

    # raised-cosine pulse at two samples a symbol, one echo
    def pulse(t):
        if abs(t) < 1e-9:
            return 1.0
        if abs(abs(t) - 2.0) < 1e-9:
            t += 1e-6
        return (math.sin(math.pi * t) / (math.pi * t)
                * math.cos(0.25 * math.pi * t) / (1 - (0.5 * t) ** 2))

    channel = {0: 1.0, 2: 0.12 * cmath.exp(0.7j)}
    gain = 30.0 * cmath.exp(1.1j)
    samples = []
    for n in range(2 * len(symbols) + 1):
        value = 0j
        for k in range(max(0, n // 2 - 12), min(len(symbols), n // 2 + 12)):
            for delay, tap in channel.items():
                value += tap * complex(*symbols[k]) * pulse((n - delay) / 2 - k)
        value = value * gain + complex(generator.gauss(0, 10), generator.gauss(0, 10))
        samples.append((int(round(value.real)), int(round(value.imag))))

    soft = equalize_burst(samples, preamble, cfg)
    errors = sum(1 for k, (i, q) in enumerate(soft)
                 if (hard_decision(i, modulation), hard_decision(q, modulation))
                 != symbols[pre_len + k])
    assert len(soft) == payload, len(soft)
    assert errors == 0, errors
    return errors


if __name__ == "__main__":
    print("equalizer model self-check:", "errors", _self_check())
