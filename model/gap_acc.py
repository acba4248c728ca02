"""Bit-exact model of the gap accumulator (brx_gap_acc)."""

import cmath
import math
import random

WINDOW = 1024

IDLE = 0
ARMED = 1
ACTIVE = 2


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fold_value(window, average, valid, shift):
    if not valid:
        return window
    return wrap(average + ((window - average) >> shift), 32)


class GapAccumulator:
    def __init__(self, pred_order=10):
        if not 8 <= pred_order <= 12:
            raise ValueError("pred_order must be 8 to 12")
        self.pred_order = pred_order
        self.order = pred_order
        self.avg_shift = 2
        self.average = [[(0, 0)] * (pred_order + 1) for _ in range(2)]
        self.reset()

    def reset(self):
        self.valid = [False, False]
        self.burst_open = [False, False]
        self._clear_windows()

    def _clear_windows(self):
        self.window = [[[0, 0] for _ in range(self.pred_order + 1)] for _ in range(2)]
        self.count = [0, 0]
        self.state = [ARMED, ARMED]
        self.skip = [0, 0]
        self.delay = [[(0, 0)] * (self.pred_order + 1) for _ in range(2)]

    def set_order(self, order):
        if not 1 <= order <= self.pred_order:
            order = self.pred_order
        if order == self.order:
            return
        self.order = order
        self.valid = [False, False]
        self._clear_windows()

    def set_avg_shift(self, shift):
        self.avg_shift = shift & 7

    def complete(self, chan):
        return self.count[chan] == WINDOW

    def _close(self, chan):
        self.burst_open[chan] = False
        self.state[chan] = ARMED
        self.skip[chan] = self.pred_order

    def _gap_sample(self, chan, sample):
        if self.state[chan] == ARMED:
            if self.skip[chan]:
                self.skip[chan] -= 1
                return
            self.state[chan] = ACTIVE
            self.delay[chan] = [(0, 0)] * (self.pred_order + 1)
        if self.state[chan] != ACTIVE or self.complete(chan):
            return
        line = [sample] + self.delay[chan][:-1]
        self.delay[chan] = line
        xi, xq = sample
        window = self.window[chan]
        window[0][0] += xi * xi + xq * xq
        for lag in range(1, self.order + 1):
            di, dq = line[lag]
            window[lag][0] += xi * di + xq * dq
            window[lag][1] += xq * di - xi * dq
        self.count[chan] += 1

    def _fold(self, chan):
        for lag in range(self.pred_order + 1):
            window_i, window_q = self.window[chan][lag]
            average_i, average_q = self.average[chan][lag]
            self.average[chan][lag] = (
                fold_value(window_i, average_i, self.valid[chan], self.avg_shift),
                fold_value(window_q, average_q, self.valid[chan], self.avg_shift),
            )
        self.valid[chan] = True
        self.window[chan] = [[0, 0] for _ in range(self.pred_order + 1)]
        self.count[chan] = 0
        self.state[chan] = ARMED
        self.skip[chan] = self.pred_order

    def _strobe(self, chan, events):
        if self.burst_open[chan]:
            events.append(("strobe_in_burst", chan))
            return
        if self.complete(chan):
            self._fold(chan)
        else:
            self.state[chan] = IDLE
        if self.valid[chan]:
            events.append(("solve", chan))

    def word(self, chan, i, q, gate, strobes, smp_reset=False):
        events = []
        if gate:
            if not self.burst_open[chan]:
                self.burst_open[chan] = True
                self.state[chan] = IDLE
        else:
            if self.burst_open[chan]:
                self._close(chan)
            self._gap_sample(chan, (i, q))
        if smp_reset:
            self.sample_reset()
        for strobe_chan in (0, 1):
            if strobes >> strobe_chan & 1:
                self._strobe(strobe_chan, events)
        return events

    def sample_reset(self):
        for chan in (0, 1):
            if self.burst_open[chan]:
                self._close(chan)


def hermitian_toeplitz_is_psd(lags, tolerance=1e-9):
    order = len(lags) - 1
    scale = lags[0][0] if lags[0][0] > 0 else 1.0
    matrix = [[0j] * (order + 1) for _ in range(order + 1)]
    for row in range(order + 1):
        for col in range(order + 1):
            lag_i, lag_q = lags[abs(row - col)]
            value = complex(lag_i, lag_q) / scale
            matrix[row][col] = value if row >= col else value.conjugate()
    for row in range(order + 1):
        matrix[row][row] += tolerance
    lower = [[0j] * (order + 1) for _ in range(order + 1)]
    for row in range(order + 1):
        for col in range(row + 1):
            total = matrix[row][col] - sum(lower[row][k] * lower[col][k].conjugate() for k in range(col))
            if row == col:
                if total.real <= 0:
                    return False
                lower[row][col] = math.sqrt(total.real)
            else:
                lower[row][col] = total / lower[col][col]
    return True


def fading_carrier(count, seed):
    rng = random.Random(seed)
    samples = []
    for n in range(count):
        envelope = 500 * max(0.0, math.cos(2 * math.pi * n / 1500)) ** 4
        value = envelope * cmath.exp(1j * 0.9 * n) + complex(rng.gauss(0, 0.3), rng.gauss(0, 0.3))
        samples.append((max(-512, min(511, round(value.real))), max(-512, min(511, round(value.imag)))))
    return samples


def self_check():
    pred_order = 10
    model = GapAccumulator(pred_order)
    model.set_avg_shift(1)
    samples = fading_carrier(6000, 7)
    folds = 0
    for index, (i, q) in enumerate(samples):
        strobe = 1 if index % 1400 == 1399 else 0
        for event in model.word(0, i, q, False, strobe):
            if event == ("solve", 0):
                folds += 1
                assert hermitian_toeplitz_is_psd(model.average[0]), "lag set is not positive semidefinite"
    assert folds >= 3, "too few folds"
    assert all(model.average[0][lag][0] for lag in range(pred_order + 1))

    full = GapAccumulator(8)
    for _ in range(WINDOW + 8):
        full.word(1, -512, -512, False, 0)
    assert full.count[1] == WINDOW
    assert full.window[1][0][0] == WINDOW * 2 * 512 * 512
    assert full.word(1, 0, 0, False, 2) == [("solve", 1)]
    assert full.average[1][0] == (1 << 29, 0)

    burst = GapAccumulator(8)
    burst.word(0, 1, 1, True, 0)
    assert burst.word(0, 1, 1, True, 1) == [("strobe_in_burst", 0)]
    for _ in range(8):
        burst.word(0, 5, 0, False, 0)
    assert burst.count[0] == 0
    burst.word(0, 5, 0, False, 0)
    assert burst.count[0] == 1
    print("gap_acc model self-check passed")


if __name__ == "__main__":
    self_check()
