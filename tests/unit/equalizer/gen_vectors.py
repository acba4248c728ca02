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


def main(folder):
    rng = random.Random(2024)
    qpsk = equalizer.constellation(equalizer.QPSK)
    preambles = [[(rng.choice(qpsk), rng.choice(qpsk)) for _ in range(128)] for _ in range(2)]

    # bursts per channel: (cfg, payload, gap before, abort after n samples, odd tail)
    plans = [
        [
            (make_cfg(2, 32), 150, 4, None, 0),
            (make_cfg(1, 16, 3, 5), 60, 12, None, 1),
            (make_cfg(0, 8), 0, 30, None, 0),
            (make_cfg(0, 0), 40, 200, None, 0),
            (make_cfg(3, 200), 30, 20, None, 0),
        ],
        [
            (make_cfg(2, 32), 120, 9, None, 0),
            (make_cfg(2, 24), 150, 40, 2 * (24 + 50), 0),
            (make_cfg(0, 12, 5, 6), 50, 30, None, 1),
            (make_cfg(1, 32), 70, 10, None, 0),
        ],
    ]

    streams = [[], []]
    expected = [[], []]
    for chan in range(2):
        ops = streams[chan]
        for cfg, payload, gap, abort_after, tail in plans[chan]:
            settings = equalizer.decode_cfg(cfg)
            ops.extend([(OP_IDLE, 0)] * gap)
            ops.append((OP_CFG, cfg))
            gain = rng.uniform(8, 60) * complex(math.cos(rng.uniform(0, 6.28)), math.sin(rng.uniform(0, 6.28)))
            echo = 0.1 * complex(math.cos(rng.uniform(0, 6.28)), math.sin(rng.uniform(0, 6.28)))
            samples = burst_samples(rng, preambles[chan], cfg, payload, gain, echo, 30.0, tail)

            # a burst shorter than its preamble has no payload
            if payload == 0:
                samples = samples[:2 * (settings["pre_len"] - 3)]
            if abort_after is not None:
                samples = samples[:abort_after]
            for index, sample in enumerate(samples):
                word = ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)
                ops.append((OP_START if index == 0 else OP_SAMPLE, word))
            ops.append((OP_ABORT if abort_after is not None else OP_END, 0))

            soft = equalizer.equalize_burst(samples, preambles[chan], cfg)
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
        streams[chan].extend([(OP_IDLE, 0)] * (length - len(streams[chan])))
    slots = []
    for n in range(length):
        pair = [(0, streams[0][n]), (1, streams[1][n])]
        if rng.random() < 0.2:
            pair.reverse()
        slots.extend(pair)

    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for chan, (op, data) in slots:
            handle.write(f"{op:x}{chan:x}{data:08x}\n")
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
        handle.write(f"localparam int SLOTS = {len(slots)};\n")
        handle.write(f"localparam int EXPECT0 = {len(expected[0])};\n")
        handle.write(f"localparam int EXPECT1 = {len(expected[1])};\n")
    print(f"slots {len(slots)}, expected entries {len(expected[0])} and {len(expected[1])}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ".")
