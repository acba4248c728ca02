#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases
from model import equalizer as eq

FFE_TAPS = 8
FEEDBACK_TAPS = 2
PRESET_FEEDBACK_TAPS = 6
TAP_UNIT = 2048

# the equalizer's own window: symbol k meets samples 2k+3 down to 2k-4
NEWEST_SAMPLE = 3


def slice_symbol(value, modulation):
    levels = numpy.array(eq.constellation(modulation))
    return complex(levels[numpy.argmin(abs(value.real - levels))],
                   levels[numpy.argmin(abs(value.imag - levels))])


def regressor(samples, decided, k):
    window = [samples[2 * k + NEWEST_SAMPLE - j] if 0 <= 2 * k + NEWEST_SAMPLE - j < len(samples) else 0
              for j in range(FFE_TAPS)]
    feedback = [decided[k - 1 - j] if k - 1 - j >= 0 else 0 for j in range(FEEDBACK_TAPS)]
    return numpy.array(window + feedback, dtype=complex)


def decide(samples, symbols, pre_len, modulation, taps, step, scale):
    decided = list(symbols[:pre_len])
    wrong = 0
    for k in range(pre_len, len(symbols)):
        row = regressor(samples, decided, k)
        z = row @ taps
        decision = slice_symbol(z, modulation)
        if step:
            taps = taps + step * (decision - z) * numpy.conj(row) / scale
        decided.append(decision)
        wrong += int(decision != symbols[k])
    return wrong


def least_squares(samples, symbols, pre_len, modulation):
    rows = numpy.array([regressor(samples, symbols, k) for k in range(pre_len)])
    taps = numpy.linalg.lstsq(rows, symbols[:pre_len], rcond=None)[0]
    return decide(samples, symbols, pre_len, modulation, taps, 0.0, 1.0)


def normalized_lms(samples, symbols, pre_len, modulation, step=0.5):
    centre = [2 * k for k in range(pre_len)]
    taps = numpy.zeros(FFE_TAPS + FEEDBACK_TAPS, dtype=complex)
    taps[NEWEST_SAMPLE] = (sum(symbols[k] * numpy.conj(samples[2 * k]) for k in range(pre_len))
                           / sum(abs(samples[n]) ** 2 for n in centre))
    sample_power = numpy.mean([abs(samples[n]) ** 2 for n in centre])
    symbol_power = numpy.mean(abs(symbols[:pre_len]) ** 2)
    scale = numpy.concatenate([numpy.full(FFE_TAPS, sample_power), numpy.full(FEEDBACK_TAPS, symbol_power)])
    scale *= FFE_TAPS + FEEDBACK_TAPS
    for k in range(pre_len):
        row = regressor(samples, symbols, k)
        taps = taps + step * (symbols[k] - row @ taps) * numpy.conj(row) / scale
    return decide(samples, symbols, pre_len, modulation, taps, step, scale)


# the equalizer's own structure: z = y + c1 v(k-1) + c2 v(k-2), v = y - d
def noise_predictive(samples, symbols, pre_len, modulation, rounds=20):
    count = len(symbols)
    window = numpy.array([regressor(samples, symbols, k)[:FFE_TAPS] for k in range(count)])

    def delayed(values, lag):
        return numpy.concatenate([numpy.zeros((lag,) + values.shape[1:], dtype=complex), values[:len(values) - lag]])

    predictor = numpy.zeros(2, dtype=complex)
    known = symbols[:pre_len]
    for _ in range(rounds):
        rows = window[:pre_len] + sum(predictor[j] * delayed(window, j + 1)[:pre_len] for j in range(2))
        target = known + sum(predictor[j] * delayed(symbols, j + 1)[:pre_len] for j in range(2))
        taps = numpy.linalg.lstsq(rows, target, rcond=None)[0]
        error = window[:pre_len] @ taps - known
        history = numpy.stack([delayed(error, 1), delayed(error, 2)], 1)
        predictor = numpy.linalg.lstsq(history, -error, rcond=None)[0]

    decided = list(known)
    errors = [complex(value) for value in window[:pre_len] @ taps - known]
    wrong = 0
    for k in range(pre_len, count):
        y = window[k] @ taps
        decision = slice_symbol(y + predictor[0] * errors[-1] + predictor[1] * errors[-2], modulation)
        decided.append(decision)
        errors.append(y - decision)
        wrong += int(decision != symbols[k])
    return wrong


# feedforward filter from the first two terms of the canceller's inverse, with
# the gain measured on its output over the preamble; feedback taps from the
# canceller's response after that filter, sampled by the transmit pulse
def preset(samples, symbols, pre_len, modulation, canceller, step=0.5, payload_step=0.1):
    error_filter = numpy.array([1.0] + list(canceller))
    inverse = numpy.array([1.0, -error_filter[1]])
    response = numpy.convolve(inverse, error_filter)
    feedback = numpy.array([sum(response[m] * gen_cases.pulse(i - m / 2) for m in range(1, len(response)))
                            for i in range(1, PRESET_FEEDBACK_TAPS + 1)])

    def row(k, decided):
        window = [samples[2 * k + NEWEST_SAMPLE - j] if 0 <= 2 * k + NEWEST_SAMPLE - j < len(samples) else 0
                  for j in range(FFE_TAPS)]
        past = [decided[k - i] if k - i >= 0 else 0 for i in range(1, PRESET_FEEDBACK_TAPS + 1)]
        return numpy.array(window + past, dtype=complex)

    taps = numpy.zeros(FFE_TAPS + PRESET_FEEDBACK_TAPS, dtype=complex)
    taps[NEWEST_SAMPLE:NEWEST_SAMPLE + 2] = inverse
    filtered = numpy.array([row(k, symbols)[:FFE_TAPS] @ taps[:FFE_TAPS] for k in range(pre_len)])
    gain = numpy.vdot(symbols[:pre_len], filtered) / numpy.vdot(symbols[:pre_len], symbols[:pre_len])
    taps[:FFE_TAPS] /= gain
    taps[FFE_TAPS:] = -feedback

    decided = list(symbols[:pre_len])
    wrong = 0
    for k in range(len(symbols)):
        x = row(k, decided if k >= pre_len else symbols)
        z = x @ taps
        if k < pre_len:
            decision = symbols[k]
        else:
            decision = slice_symbol(z, modulation)
            decided.append(decision)
            wrong += int(decision != symbols[k])
        taps = taps + (step if k < pre_len else payload_step) * (decision - z) * numpy.conj(x) / numpy.vdot(x, x).real
    return wrong


# the model with the earlier training, half the training step and the
# feedback taps adapting from the first preamble symbol
def earlier_training(burst, plan):
    soft = eq.equalize_burst(burst.samples, burst.preamble, burst.cfg, burst.canceller_taps,
                             training_gear=eq.TRAINING_GEAR - 1, feedback_in_training=True)
    return gen_cases.decision_errors(argparse.Namespace(symbols=soft), plan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", type=int, default=8)
    parser.add_argument("--runs", default=",".join(gen_cases.RUNS))
    parser.add_argument("--out", type=Path, default=Path("build/decision_probe"))
    arguments = parser.parse_args()

    totals = [0] * 7
    by_run = {}

    def count(bursts, plans):
        for burst in bursts:
            plan = plans.get(id(burst))
            if plan is None or not burst.symbols or burst.may_abort:
                continue
            samples = numpy.array([complex(i, q) for i, q in burst.samples])
            symbols = numpy.array([complex(i, q) for i, q in plan.symbols])[:plan.pre_len + len(burst.symbols)]
            figures = [len(burst.symbols), gen_cases.decision_errors(burst, plan),
                       least_squares(samples, symbols, plan.pre_len, plan.modulation),
                       normalized_lms(samples, symbols, plan.pre_len, plan.modulation),
                       noise_predictive(samples, symbols, plan.pre_len, plan.modulation),
                       preset(samples, symbols, plan.pre_len, plan.modulation,
                              [complex(i, q) / TAP_UNIT for i, q in burst.canceller_taps]),
                       earlier_training(burst, plan)]
            row = by_run.setdefault(current[0], [0] * 7)
            for index, figure in enumerate(figures):
                row[index] += figure
                totals[index] += figure
        return summary(bursts, plans)

    # burst words whose I or Q sits at the limit of the 10-bit input
    def render(stream, length):
        words = stream_render(stream, length)
        burst_words = [word for word in words if word[3] >> word[0] & 1]
        at_limit = sum(1 for word in burst_words if {word[1], word[2]} & {-512, 511})
        clipping[current[0]] = (at_limit, len(burst_words))
        return words

    summary = gen_cases.decision_summary
    gen_cases.decision_summary = count
    stream_render = gen_cases.Stream.render
    gen_cases.Stream.render = render
    clipping = {}
    current = [None]
    for name in arguments.runs.split(","):
        current[0] = name
        gen_cases.generate(name, arguments.order, arguments.out)

    widths = (9, 8, 8, 8, 8, 8, 8)
    print(f"{'run':<12}{'symbols':>9}{'model':>8}{'ls':>8}{'nlms':>8}{'np':>8}{'preset':>8}{'before':>8}"
          "  clipped input")
    for name, row in by_run.items():
        at_limit, burst_words = clipping[name]
        print(f"{name:<12}" + "".join(f"{figure:>{width}}" for figure, width in zip(row, widths))
              + f"  {at_limit} of {burst_words}")
    print(f"{'all':<12}" + "".join(f"{figure:>{width}}" for figure, width in zip(totals, widths)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
