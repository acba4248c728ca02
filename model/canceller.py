"""Bit-exact model of the canceller (brx_canceller) and its tap loading."""

import cmath
import math
import random

from model.gap_acc import GapAccumulator

BUFFER_WORDS = 512


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def cancel(sample, history, taps, order):
    xi, xq = sample
    total_i = xi << 11
    total_q = xq << 11
    for lag in range(1, order + 1):
        ai, aq = taps[lag - 1]
        di, dq = history[lag - 1]
        total_i += ai * di - aq * dq
        total_q += ai * dq + aq * di
    return saturate(total_i >> 6, 16), saturate(total_q >> 6, 16)


class Canceller:
    def __init__(self, pred_order=10):
        if not 8 <= pred_order <= 12:
            raise ValueError("pred_order must be 8 to 12")
        self.pred_order = pred_order
        self.order = pred_order
        self.reset()

    def reset(self):
        self.taps = [[(0, 0)] * self.pred_order for _ in range(2)]
        self.pending = [None, None]
        self.history = [[(0, 0)] * self.pred_order for _ in range(2)]
        self.burst_open = [False, False]
        self.stale = [False, False]
        self.write_pointer = [0, 0]

    def set_order(self, order):
        self.order = order if 1 <= order <= self.pred_order else self.pred_order

    def solve_done(self, chan, taps):
        taps = [(saturate(i, 16), saturate(q, 16)) for i, q in taps]
        if len(taps) != self.pred_order:
            raise ValueError("one tap per predictor stage")
        self.pending[chan] = taps
        if not self.burst_open[chan]:
            self._commit(chan)

    def _commit(self, chan):
        if self.pending[chan] is not None:
            self.taps[chan] = self.pending[chan]
            self.pending[chan] = None
            self.stale[chan] = False

    def _close(self, chan):
        self.burst_open[chan] = False
        self._commit(chan)

    def word(self, chan, i, q, gate, strobes, smp_reset=False):
        result = {"sample": None, "address": None, "burst_start": False,
                  "burst_end": False, "abort": False, "stale": False}
        if gate:
            if not self.burst_open[chan]:
                self.burst_open[chan] = True
                result["burst_start"] = True
                result["stale"] = self.stale[chan]
            result["sample"] = cancel((i, q), self.history[chan], self.taps[chan], self.order)
            result["address"] = self.write_pointer[chan]
            self.write_pointer[chan] = (self.write_pointer[chan] + 1) % BUFFER_WORDS
        elif self.burst_open[chan]:
            self._close(chan)
            result["burst_end"] = True
        self.history[chan] = [(i, q)] + self.history[chan][:-1]
        if smp_reset:
            aborted = self.sample_reset()
            if aborted:
                result["abort_channels"] = aborted
        for strobe_chan in (0, 1):
            if strobes >> strobe_chan & 1 and not self.burst_open[strobe_chan]:
                self.stale[strobe_chan] = True
        return result

    def sample_reset(self):
        aborted = [chan for chan in (0, 1) if self.burst_open[chan]]
        for chan in aborted:
            self._close(chan)
        return aborted


def levinson(lags, order):
    error = lags[0].real
    coefficients = []
    for stage in range(1, order + 1):
        acc = lags[stage]
        for k in range(1, stage):
            acc += coefficients[k - 1] * lags[stage - k]
        reflection = -acc / error
        previous = coefficients[:]
        coefficients = [previous[k - 1] + reflection * previous[stage - k - 1].conjugate() for k in range(1, stage)]
        coefficients.append(reflection)
        error *= 1 - abs(reflection) ** 2
    return coefficients


def quantize_taps(coefficients, pred_order):
    taps = [(saturate(round(c.real * 2048), 16), saturate(round(c.imag * 2048), 16)) for c in coefficients]
    return taps + [(0, 0)] * (pred_order - len(taps))


def carrier(count, seed, amplitude=400.0, noise=2.0):
    rng = random.Random(seed)
    samples = []
    for n in range(count):
        value = amplitude * cmath.exp(1j * (0.37 * n + 0.2)) + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        samples.append((saturate(round(value.real), 10), saturate(round(value.imag), 10)))
    return samples


def power(samples):
    return sum(i * i + q * q for i, q in samples) / len(samples)


def self_check():
    pred_order = 10
    order = 6
    gap = GapAccumulator(pred_order)
    gap.set_order(order)
    canceller = Canceller(pred_order)
    canceller.set_order(order)
    samples = carrier(3000, 3)

    events = []
    for i, q in samples[:1100]:
        canceller.word(0, i, q, False, 0)
        events += gap.word(0, i, q, False, 0)
    events += gap.word(0, 0, 0, False, 1)
    canceller.word(0, 0, 0, False, 1)
    assert events == [("solve", 0)]
    assert canceller.stale[0]

    lags = [complex(*gap.average[0][lag]) for lag in range(order + 1)]
    taps = quantize_taps(levinson(lags, order), pred_order)
    canceller.solve_done(0, taps)
    assert not canceller.stale[0]

    output = []
    for i, q in samples[1100:2100]:
        result = canceller.word(0, i, q, True, 0)
        output.append(result["sample"])
    closing = canceller.word(0, 0, 0, False, 0)
    assert closing["burst_end"]
    assert canceller.write_pointer[0] == 1000 % BUFFER_WORDS
    reference = power([(i << 5, q << 5) for i, q in samples[1100:2100]])
    residual = power(output[order:])
    suppression = 10 * math.log10(reference / residual)
    assert suppression > 30, "carrier suppressed by %.1f dB only" % suppression

    idle = Canceller(8)
    first = idle.word(1, -512, 511, True, 0)
    assert first["burst_start"] and first["sample"] == (-512 << 5, 511 << 5)
    assert first["address"] == 0
    idle.solve_done(1, [(16384, 0)] * 8)
    assert idle.pending[1] is not None
    assert idle.sample_reset() == [1]
    assert idle.taps[1][0] == (16384, 0)
    print("canceller model self-check passed, carrier suppressed by %.1f dB" % suppression)


if __name__ == "__main__":
    self_check()
