"""Stimulus and expected queue entries for the equalizer unit bench."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import equalizer  # noqa: E402

OP_IDLE = 0
OP_SAMPLE = 1
OP_START = 2
OP_END = 3
OP_ABORT = 4
OP_CFG = 5
OP_TAP = 6
OP_ORDER = 7


def raised_cosine(t, rolloff=0.25):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(t) - 1 / (2 * rolloff)) < 1e-9:
        t += 1e-6
    return (math.sin(math.pi * t) / (math.pi * t) * math.cos(rolloff * math.pi * t)
            / (1 - (2 * rolloff * t) ** 2))


def make_cfg(modulation, pre_field, mu_ffe=4, mu_np=4):
    return (mu_np << 13) | (mu_ffe << 10) | (pre_field << 2) | modulation


def burst_samples(rng, preamble, cfg, payload, gain, echo, snr_db, extra=0):
    settings = equalizer.decode_cfg(cfg)
    levels = equalizer.constellation(settings["mod"])
    pre_len = settings["pre_len"]
    symbols = [complex(*preamble[k]) for k in range(pre_len)]
    symbols += [complex(rng.choice(levels), rng.choice(levels)) for _ in range(payload)]
    power = sum(level * level for level in levels) / len(levels) * 2
    sigma = math.sqrt(power * abs(gain) ** 2 / 10 ** (snr_db / 10) / 2)
    samples = []
    for n in range(2 * len(symbols) + extra):
        value = 0j
        for k in range(max(0, n // 2 - 10), min(len(symbols), n // 2 + 11)):
            value += symbols[k] * raised_cosine(n / 2 - k)
            value += echo * symbols[k] * raised_cosine((n - 2) / 2 - k)
        value = value * gain + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        samples.append((max(-32768, min(32767, int(round(value.real)))),
                        max(-32768, min(32767, int(round(value.imag))))))
    return samples


def cancel(samples, taps, order):
    """The canceller's prediction error e(n) = x(n) + sum a_k x(n-k), taps in Q4.11."""
    result = []
    for n in range(len(samples)):
        value = complex(*samples[n])
        for lag in range(1, order + 1):
            if n - lag >= 0:
                value += complex(*taps[lag - 1]) / 2048 * complex(*samples[n - lag])
        result.append((max(-32768, min(32767, int(round(value.real)))),
                       max(-32768, min(32767, int(round(value.imag))))))
    return result


def make_taps(rng, kind, pred_order):
    """Canceller taps a_1 to a_PRED_ORDER in Q4.11 of one kind."""
    if kind == "zero":
        return [(0, 0)] * pred_order
    if kind == "small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(pred_order)]
    if kind == "carrier":
        # a strong carrier: a pole near the unit circle, a1 about -0.97
        taps = [(-1987 + rng.randint(-20, 20), rng.randint(-40, 40))]
        taps += [(rng.randint(-60, 60), rng.randint(-60, 60)) for _ in range(pred_order - 1)]
        return taps
    if kind == "extreme":
        taps = [(-32768, 32767)]
        taps += [(rng.choice((-32768, 32767, rng.randint(-32768, 32767))),
                  rng.choice((-32768, 32767, rng.randint(-32768, 32767)))) for _ in range(pred_order - 1)]
        return taps
    raise ValueError(kind)


def main(folder, pred_order):
    rng = random.Random(2024)
    qpsk = equalizer.constellation(equalizer.QPSK)
    preambles = [[(rng.choice(qpsk), rng.choice(qpsk)) for _ in range(128)] for _ in range(2)]
    # a few symbols beyond the outer level, whose feedback level is clipped to 7
    for k, symbol in ((3, (127, -121)), (6, (-128, 119)), (10, (120, 8))):
        preambles[1][k] = symbol

    # bursts per channel: (cfg, payload, gap before, abort after n samples, odd tail,
    # canceller taps, order in force, and below a length in samples)
    low = max(1, pred_order - 5)
    plans = [
        [
            (make_cfg(2, 32), 150, 4, None, 0, "zero", pred_order),
            (make_cfg(1, 16, 3, 5), 60, 12, None, 1, "small", pred_order),
            (make_cfg(0, 8), 0, 30, None, 0, "small", pred_order),
            (make_cfg(0, 0), 40, 200, None, 0, "carrier", pred_order),
            (make_cfg(3, 200), 30, 20, None, 0, "small", low),
            (make_cfg(2, 16), 60, 6, None, 0, "carrier", 2),
            (make_cfg(1, 8, 7, 0), 40, 300, None, 0, "extreme", pred_order),
            (make_cfg(2, 16, 0, 7), 30, 30, None, 0, "small", 1),
        ],
        [
            (make_cfg(2, 32), 120, 9, None, 0, "small", pred_order),
            (make_cfg(2, 24), 150, 40, 2 * (24 + 50), 0, "carrier", pred_order),
            (make_cfg(0, 12, 5, 6), 50, 30, None, 1, "zero", pred_order),
            (make_cfg(1, 32), 70, 10, None, 0, "small", 3),
            (make_cfg(2, 16), 50, 4, None, 0, "carrier", pred_order),
            (make_cfg(2, 16), 50, 4, None, 0, "small", pred_order - 1),
        ],
    ]

    # next, both channels open a burst with the longest preamble in one slot, so
    # that one waits for the other's setup: the largest lag
    final = (make_cfg(2, 128), 160, 400, None, 0, "carrier", pred_order)

    # then, alike on both channels, a long burst opened in one slot, a short one
    # 205 samples after its end and a third 205 samples after that. The lagging
    # channel opens the third while the first is still equalized. The short
    # burst sends nothing (preamble 128) or one to three symbols (preamble 8).
    # These draw from a seed of their own, so the vectors before them stay as
    # they were.
    sequence_rng = random.Random(2025)
    long_cfg = make_cfg(2, 128)
    short_cfg = make_cfg(2, 8)
    sequences = []
    for short_length, cfg in ((1, long_cfg), (4, long_cfg), (18, short_cfg), (22, short_cfg)):
        sequences.append([
            (long_cfg, 300, 600, None, 0, "small", pred_order, None),
            (cfg, 3, 203, None, 0, "small", pred_order, short_length),
            (long_cfg, 100, 203, None, 0, "small", pred_order, None),
        ])

    stages = [[[plan + (None,) for plan in plans[chan]] for chan in range(2)], [[final + (None,)]] * 2]
    stages += [[sequence] * 2 for sequence in sequences]
    streams = [[], []]
    expected = [[], []]
    for stage, bursts in enumerate(stages):
        if stage > 0:
            length = max(len(streams[0]), len(streams[1]))
            for chan in range(2):
                streams[chan].extend([(OP_IDLE, 0, 0)] * (length - len(streams[chan])))
        burst_rng = rng if stage < 2 else sequence_rng
        for chan in range(2):
            ops = streams[chan]
            for cfg, payload, gap, abort_after, tail, kind, order, kept in bursts[chan]:
                settings = equalizer.decode_cfg(cfg)
                ops.extend([(OP_IDLE, 0, 0)] * gap)
                ops.append((OP_CFG, 0, cfg))
                taps = make_taps(burst_rng, kind, pred_order)
                for lag, (tap_i, tap_q) in enumerate(taps):
                    ops.append((OP_TAP, lag, ((tap_i & 0xFFFF) << 16) | (tap_q & 0xFFFF)))
                ops.append((OP_ORDER, 0, order))
                in_force = [tap if lag < order else (0, 0) for lag, tap in enumerate(taps)]
                gain = burst_rng.uniform(8, 60) * complex(math.cos(burst_rng.uniform(0, 6.28)),
                                                          math.sin(burst_rng.uniform(0, 6.28)))
                echo = 0.1 * complex(math.cos(burst_rng.uniform(0, 6.28)), math.sin(burst_rng.uniform(0, 6.28)))
                samples = burst_samples(burst_rng, preambles[chan], cfg, payload, gain, echo, 30.0, tail)
                if kind not in ("zero", "extreme"):
                    samples = cancel(samples, taps, order)

                # a burst shorter than its preamble has no payload
                if payload == 0:
                    samples = samples[:2 * (settings["pre_len"] - 3)]
                if kept is not None:
                    samples = samples[:kept]
                if abort_after is not None:
                    samples = samples[:abort_after]
                for index, sample in enumerate(samples):
                    word = ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)
                    ops.append((OP_START if index == 0 else OP_SAMPLE, 0, word))
                ops.append((OP_ABORT if abort_after is not None else OP_END, 0, 0))

                soft = equalizer.equalize_burst(samples, preambles[chan], cfg, in_force)
                for k, (soft_i, soft_q) in enumerate(soft):
                    sob = 1 if k == 0 else 0
                    eob = 1 if k == len(soft) - 1 and abort_after is None else 0
                    optional = 1 if abort_after is not None else 0
                    expected[chan].append((sob, eob, 0, optional, soft_i & 0xFF, soft_q & 0xFF))
                if abort_after is not None:
                    expected[chan].append((0, 1, 1, 0, 0x80, 0x80))

    # interleave the channels, with an occasional swap inside a pair
    length = max(len(streams[0]), len(streams[1]))
    for chan in range(2):
        streams[chan].extend([(OP_IDLE, 0, 0)] * (length - len(streams[chan])))
    slots = []
    for n in range(length):
        pair = [(0, streams[0][n]), (1, streams[1][n])]
        if rng.random() < 0.2:
            pair.reverse()
        slots.extend(pair)

    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for chan, (op, aux, data) in slots:
            handle.write(f"{op:x}{chan:x}{aux:x}{data:08x}\n")
    with open(os.path.join(folder, "preamble.hex"), "w") as handle:
        for chan in range(2):
            for i, q in preambles[chan]:
                handle.write(f"{i & 0xFF:02x}{q & 0xFF:02x}\n")
    for chan in range(2):
        with open(os.path.join(folder, f"expect{chan}.hex"), "w") as handle:
            for sob, eob, abort, optional, soft_i, soft_q in expected[chan]:
                flags = (sob << 3) | (eob << 2) | (abort << 1) | optional
                handle.write(f"{flags:x}{soft_i:02x}{soft_q:02x}\n")
    with open(os.path.join(folder, "counts.svh"), "w") as handle:
        handle.write(f"localparam int PRED_ORDER = {pred_order};\n")
        handle.write(f"localparam int SLOTS = {len(slots)};\n")
        handle.write(f"localparam int EXPECT0 = {len(expected[0])};\n")
        handle.write(f"localparam int EXPECT1 = {len(expected[1])};\n")
    print(f"slots {len(slots)}, expected entries {len(expected[0])} and {len(expected[1])}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ".", int(sys.argv[2]) if len(sys.argv) > 2 else 8)
