"""Bit-exact model of the burst equalizer (brx_equalizer)."""

EQ_CFG_RESET = 0x9082

UNIT = 256
SOFT_SHIFT = 4
PREAMBLE_SCALE = 16
TAP_FRACTION = 13
FFE_TAPS = 8
CENTRE_TAP = 3
NP_TAPS = 2
FFE_STEP_BASE = -9
FFE_STEP_MIN = 11
FFE_STEP_MAX = 25
NP_STEP_BASE = 6
TRAINING_GEAR = 4
SHIFT_OFFSET = -5
SHIFT_MIN = -8
SHIFT_MAX = 7
CENTRE_SHIFT = 14
SAT = 32767
FEEDBACK_TAPS = 6
CANCELLER_FRACTION = 11
LEVEL_SHIFT = 5
FEEDBACK_STEP_OFFSET = 8
# transmit pulse at 0.5, 1.5 and 2.5 symbols, times 1024
PULSE_TAIL = ((1, 642), (3, -190), (5, 89))
PULSE_SHIFT = 8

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


def cmul_round(a, b, shift):
    product = cmul(a, b)
    return (round_shift(product[0], shift), round_shift(product[1], shift))


def estimate(samples, preamble, pre_len, inverse):
    """Preamble correlation of the filtered on-time samples and the centre tap.

    The on-time sample s(2k) and the sample before it, s(2k - 1), are
    correlated with the preamble separately, and the two sums are combined
    with the second term of the canceller's inverse. Returns
    (centre_tap, sample_shift) with centre_tap an (I, Q) pair in Q2.13 and
    sample_shift the right shift applied to every burst sample.
    """
    on_time = [0, 0]
    before = [0, 0]
    energy = 0
    for k in range(pre_len):
        p = preamble[k]
        x = (sat16(samples[2 * k][0]), sat16(samples[2 * k][1]))
        product = cmul(x, conj(p))
        on_time[0] += product[0]
        on_time[1] += product[1]
        if k > 0:
            x = (sat16(samples[2 * k - 1][0]), sat16(samples[2 * k - 1][1]))
            product = cmul(x, conj(p))
            before[0] += product[0]
            before[1] += product[1]
        energy += cmul(p, conj(p))[0]

    corr_shift = 0
    while not all(fits(value, 15) for value in on_time + before):
        on_time = [value >> 1 for value in on_time]
        before = [value >> 1 for value in before]
        corr_shift += 1
    term = cmul_round(inverse, before, CANCELLER_FRACTION)
    corr_i = on_time[0] + term[0]
    corr_q = on_time[1] + term[1]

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


def feedback_preset(canceller_taps, inverse):
    """Feedback taps in Q2.13 from the canceller's taps (Q4.11, lags 1 up).

    The canceller's response after the two-term inverse is
    r_m = a_m + h1 a_(m-1) (r_0 = 1, r_1 = 0). Tap i is minus the sum of r_2i
    and the odd-lag terms weighted by the transmit pulse at i - m/2 symbols,
    taken in ascending m with each subtraction saturated.
    """
    taps = [(0, 0)] * FEEDBACK_TAPS
    lags = list(canceller_taps) + [(0, 0)]
    for m in range(2, len(lags) + 1):
        previous = cmul_round(inverse, lags[m - 2], CANCELLER_FRACTION)
        response = (sat16(lags[m - 1][0] + previous[0]), sat16(lags[m - 1][1] + previous[1]))
        if m % 2 == 0:
            i = m // 2
            if i <= FEEDBACK_TAPS:
                taps[i - 1] = (sat16(taps[i - 1][0] - (response[0] << 2)),
                               sat16(taps[i - 1][1] - (response[1] << 2)))
            continue
        for offset, weight in PULSE_TAIL:
            term = (round_shift(response[0] * weight, PULSE_SHIFT),
                    round_shift(response[1] * weight, PULSE_SHIFT))
            for i in ((m - offset) // 2, (m + offset) // 2):
                if 1 <= i <= FEEDBACK_TAPS:
                    taps[i - 1] = (sat16(taps[i - 1][0] - term[0]), sat16(taps[i - 1][1] - term[1]))
    return taps


def level_of(d):
    """Whole level of a decision in units of A, limited to -7..7."""
    return tuple(max(-7, min(7, round_shift(part, 8))) for part in d)


def equalize_burst(samples, preamble, cfg, canceller_taps, trace=None, training_gear=TRAINING_GEAR,
                   feedback_in_training=False):
    """Soft decisions of one burst, one (I, Q) pair per payload symbol.

    canceller_taps are the canceller's taps a_1 up in Q4.11 as the burst
    opened, zero above the order in force.
    """
    settings = decode_cfg(cfg)
    modulation = settings["mod"]
    pre_len = settings["pre_len"]
    np_step = settings["mu_np"] + NP_STEP_BASE

    length = len(samples) & ~1
    symbols = length // 2
    if symbols <= pre_len:
        return []

    inverse = (sat16(-canceller_taps[0][0]), sat16(-canceller_taps[0][1]))
    centre, shift = estimate(samples, preamble, pre_len, inverse)

    # step from the power of the samples between, to keep the loop gain
    # independent of the canceller's response
    power = 0
    for k in range(1, pre_len + 1):
        x = (sat16(samples[2 * k - 1][0]), sat16(samples[2 * k - 1][1]))
        power += x[0] * x[0] + x[1] * x[1]
    ffe_step = power.bit_length() - 2 * shift - pre_len.bit_length() + settings["mu_ffe"] + FFE_STEP_BASE
    ffe_step = max(FFE_STEP_MIN, min(FFE_STEP_MAX, ffe_step))

    def sample(index):
        if index < 0 or index >= length:
            return (0, 0)
        x = samples[index]
        return (normalize_sample(x[0], shift), normalize_sample(x[1], shift))

    ffe = [(0, 0)] * FFE_TAPS
    ffe[CENTRE_TAP] = centre
    second = cmul_round(centre, inverse, CANCELLER_FRACTION)
    ffe[CENTRE_TAP + 1] = (sat16(second[0]), sat16(second[1]))
    feedback = feedback_preset(canceller_taps, inverse)
    noise = [(0, 0)] * NP_TAPS
    zero = (0, 0)
    t1 = d1 = u1 = e1 = u2 = u3 = zero
    levels = [zero] * (FEEDBACK_TAPS + 1)
    result = []

    def update(tap, error, regressor, step):
        product = cmul(error, conj(regressor))
        return (sat16(tap[0] - round_shift(product[0], step)),
                sat16(tap[1] - round_shift(product[1], step)))

    def level_sum(first, last):
        total = [0, 0]
        for i in range(first, last + 1):
            product = cmul(feedback[i - 1], levels[i - 1])
            total[0] += product[0]
            total[1] += product[1]
        return (sat16(round_shift(total[0], LEVEL_SHIFT)), sat16(round_shift(total[1], LEVEL_SHIFT)))

    for k in range(symbols):
        # lms step from the previous symbol
        step = ffe_step - training_gear if k <= pre_len else ffe_step
        for j in range(FFE_TAPS):
            ffe[j] = update(ffe[j], u1, sample(2 * k + 1 - j), step)
        if feedback_in_training or k > pre_len:
            for i in range(FEEDBACK_TAPS):
                feedback[i] = update(feedback[i], u1, levels[i + 1], step - FEEDBACK_STEP_OFFSET)
        noise[0] = update(noise[0], e1, u2, np_step)
        noise[1] = update(noise[1], e1, u3, np_step)

        # filters
        acc_i = 0
        acc_q = 0
        for j in range(FFE_TAPS):
            product = cmul(ffe[j], sample(2 * k + 3 - j))
            acc_i += product[0]
            acc_q += product[1]
        y = (sat16(round_shift(acc_i, TAP_FRACTION)),
             sat16(round_shift(acc_q, TAP_FRACTION)))
        older = level_sum(2, FEEDBACK_TAPS)
        early = (sat16(y[0] + older[0]), sat16(y[1] + older[1]))
        first = cmul(noise[0], t1)
        later = cmul(noise[1], u2)
        prediction = (sat16(round_shift(first[0] + later[0], TAP_FRACTION)),
                      sat16(round_shift(first[1] + later[1], TAP_FRACTION)))
        partial = (early[0] + prediction[0], early[1] + prediction[1])
        newest_fb = level_sum(1, 1)
        newest_np = cmul(noise[0], d1)
        newest_np = (sat16(round_shift(newest_np[0], TAP_FRACTION)),
                     sat16(round_shift(newest_np[1], TAP_FRACTION)))
        newest = (newest_np[0] - newest_fb[0], newest_np[1] - newest_fb[1])

        # closing cycle
        z = (partial[0] - newest[0], partial[1] - newest[1])
        if k < pre_len:
            p = preamble[k]
            d = (p[0] * PREAMBLE_SCALE, p[1] * PREAMBLE_SCALE)
        else:
            d = (slice_axis(z[0], modulation), slice_axis(z[1], modulation))

        t = (sat16(early[0] + newest_fb[0]), sat16(early[1] + newest_fb[1]))
        u = (sat16(t[0] - d[0]), sat16(t[1] - d[1]))
        e = (sat16(z[0] - d[0]), sat16(z[1] - d[1]))
        u3, u2, u1, e1, t1, d1 = u2, u1, u, e, t, d
        levels = [level_of(d)] + levels[:-1]

        if trace is not None:
            trace.append({"k": k, "z": z, "d": d, "y": y, "t": t,
                          "ffe": list(ffe), "feedback": list(feedback), "noise": list(noise)})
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

    soft = equalize_burst(samples, preamble, cfg, [(0, 0)] * 8)
    errors = sum(1 for k, (i, q) in enumerate(soft)
                 if (hard_decision(i, modulation), hard_decision(q, modulation))
                 != symbols[pre_len + k])
    assert len(soft) == payload, len(soft)
    assert errors == 0, errors
    return errors


if __name__ == "__main__":
    print("equalizer model self-check:", "errors", _self_check())
