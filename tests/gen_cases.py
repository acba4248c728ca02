#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import chip as chip_model
from model import equalizer as eq

COMMAND = "make -f tests/cases.mk cases"

WORDS_PER_US = 20.48
LEAD_WORDS = 440
FRAME_WORDS = 95
READ_WORDS = 2 * FRAME_WORDS
WINDOW_SAMPLES = 1024

OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_DROPPED = 0x03
OP_RESET_PIN = 0x04
OP_BIST_ON = 0x05
OP_BIST_OFF = 0x06
OP_BIST_CHECK = 0x07
OP_SAMPLES_MARK = 0x08
OP_SAMPLES_FIGURE = 0x09
OP_SOLVE_FIGURE = 0x0A
OP_WRITE_THEN_RESET = 0x0B
OP_END = 0x0C
OP_SMP_RATE = 0x0D

RESET_LOW_NS = 200
RING_DELAY_PS = 20000

# a complete BIST run takes 21,163 core cycles, 3,527 words
BIST_WORDS = 3900
QPSK_LEVEL = 64

STATUS_CHECKED = chip_model.STATUS_DEFINED
RING_CTRL = chip_model.REG_RING_CTRL

REGISTER_MASKS = {
    chip_model.REG_CTRL: 0x007F,
    chip_model.REG_STATUS: STATUS_CHECKED,
    chip_model.REG_BIST_STATUS: 0x001F,
    chip_model.REG_PS_ADDR: 0x00FF,
    RING_CTRL: 0x0003,
    chip_model.REG_RING_STATUS: 0x0003,
}


def eq_cfg(modulation, pre_len, mu_ffe=4, mu_np=4):
    return (mu_np << 13) | (mu_ffe << 10) | (pre_len << 2) | modulation


def words(microseconds):
    return int(math.ceil(microseconds * WORDS_PER_US))


# channel


def pulse(t):
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(t) - 2.0) < 1e-9:
        t += 1e-6
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(0.25 * math.pi * t) / (1 - (0.5 * t) ** 2)


PULSE = {offset: pulse(offset / 2.0) for offset in range(-24, 25)}


class Tone:
    def __init__(self, frequency, amplitude, phase=0.0, end_amplitude=None, ramp=None):
        self.frequency = frequency
        self.amplitude = amplitude
        self.end_amplitude = amplitude if end_amplitude is None else end_amplitude
        self.phase = phase
        self.ramp = ramp

    def value(self, word, sample):
        amplitude = self.amplitude
        if self.ramp is not None:
            start, stop = self.ramp
            share = min(max((word - start) / (stop - start), 0.0), 1.0)
            amplitude = self.amplitude + (self.end_amplitude - self.amplitude) * share
        return amplitude * cmath.exp(1j * (2 * math.pi * self.frequency * sample + self.phase))


class BurstPlan:
    def __init__(self, chan, start_word, modulation, pre_len, payload, preamble, gain, rng, check_tx=False):
        self.chan = chan
        self.start_word = start_word
        self.modulation = modulation
        self.pre_len = pre_len
        levels = eq.constellation(modulation)
        self.symbols = list(preamble[:pre_len])
        self.symbols += [(rng.choice(levels), rng.choice(levels)) for _ in range(payload)]
        self.check_tx = check_tx
        self.waveform = []
        count = 2 * len(self.symbols)
        for n in range(count):
            value = 0j
            centre = n // 2
            for k in range(max(0, centre - 12), min(len(self.symbols), centre + 13)):
                offset = n - 2 * k
                if offset in PULSE:
                    value += complex(*self.symbols[k]) * PULSE[offset]
            self.waveform.append(value * gain)
        self.first_word = None
        self.cut_word = None


def quantize(value):
    return max(-512, min(511, int(round(value))))


class Stream:
    def __init__(self, rng, noise=2.0):
        self.rng = rng
        self.noise = noise
        self.tone_changes = []
        self.bursts = []
        self.strobes = {}
        self.quiet = []
        self.gate_noise = []
        self.noise_changes = []
        self.pattern = None

    def set_tones(self, word, chan, tones):
        self.tone_changes.append((word, chan, tones))

    def set_noise(self, word, rms, rng):
        self.noise_changes.append((word, rms, rng))

    def add_burst(self, plan):
        self.bursts.append(plan)
        return plan

    def strobe(self, word, chan):
        self.strobes[word] = self.strobes.get(word, 0) | (1 << chan)

    def silence(self, start, stop):
        self.quiet.append((start, stop))

    def random_untagged_gates(self, start, stop):
        self.gate_noise.append((start, stop))

    def channel_of(self, word):
        if self.pattern is None:
            return word & 1
        return self.pattern(word)

    def render(self, length):
        tones = [[], []]
        changes = sorted(self.tone_changes, key=lambda change: change[0])
        noise_changes = sorted(self.noise_changes, key=lambda change: change[0])
        noise_index = 0
        noise, noise_rng = self.noise, self.rng
        sample_index = [0, 0]
        pending = [sorted([b for b in self.bursts if b.chan == c], key=lambda b: b.start_word) for c in (0, 1)]
        active = [None, None]
        position = [0, 0]
        gate_level = [0, 0]
        result = []
        change_index = 0
        for word in range(length):
            while change_index < len(changes) and changes[change_index][0] <= word:
                _, chan, new_tones = changes[change_index]
                tones[chan] = new_tones
                change_index += 1
            while noise_index < len(noise_changes) and noise_changes[noise_index][0] <= word:
                _, noise, noise_rng = noise_changes[noise_index]
                noise_index += 1
            chan = self.channel_of(word)
            n = sample_index[chan]
            sample_index[chan] += 1

            if active[chan] is None and pending[chan] and pending[chan][0].start_word <= word:
                active[chan] = pending[chan].pop(0)
                active[chan].first_word = word
                position[chan] = 0
            burst = active[chan]
            gate = 0
            value = sum((tone.value(word, n) for tone in tones[chan]), 0j)
            if burst is not None:
                if burst.cut_word is not None and word >= burst.cut_word:
                    burst.waveform = burst.waveform[:position[chan]]
                if position[chan] < len(burst.waveform):
                    value += burst.waveform[position[chan]]
                    position[chan] += 1
                    gate = 1
                if position[chan] >= len(burst.waveform):
                    active[chan] = None
            gate_level[chan] = gate
            if any(start <= word < stop for start, stop in self.quiet):
                value = 0j
            else:
                value += complex(noise_rng.gauss(0, noise), noise_rng.gauss(0, noise))
            i = quantize(value.real)
            q = quantize(value.imag)
            gates = gate_level[0] | (gate_level[1] << 1)
            if any(start <= word < stop for start, stop in self.gate_noise):
                other = 1 - chan
                gates = (gates & ~(1 << other)) | (self.rng.getrandbits(1) << other)
            result.append((chan, i, q, gates, self.strobes.get(word, 0)))
        for chan in (0, 1):
            if active[chan] is not None or pending[chan]:
                raise RuntimeError(f"a burst on channel {chan} does not fit in the stream")
        return result


# script


class Action:
    def __init__(self, op, word, duration, address=0, data=0, mask=0, argument=0, chained=False):
        self.op = op
        self.word = word
        self.duration = duration
        self.address = address
        self.data = data
        self.mask = mask
        self.argument = argument
        self.chained = chained
        self.effects = []
        self.reads = {}

    def encode(self):
        op = self.op | (0x80 if self.chained else 0)
        return (f"{self.word:06x}{op:02x}{self.address:02x}{self.data & 0xFFFF:04x}"
                f"{self.mask & 0xFFFF:04x}{self.argument & 0xFFFF:04x}")


class Script:
    # a frame ends about 34 clk_cfg cycles after the action starts and the core
    # takes it within 10 more, while words still in the FIFO move the landing
    # up to 10 words earlier
    LAND = (56, 93)

    def __init__(self):
        self.actions = []
        self.cursor = 0
        self.ring_ctrl = 0

    def place(self, action, word):
        if word is None:
            word = self.cursor
            action.chained = bool(self.actions)
        if word < self.cursor:
            raise RuntimeError(f"action at word {word} overlaps the previous one ending at {self.cursor}")
        action.word = word
        self.cursor = word + action.duration
        self.actions.append(action)
        return action

    def write(self, address, data, word=None):
        action = Action(OP_WRITE, 0, FRAME_WORDS, address, data)
        self.place(action, word)
        lo, hi = action.word + self.LAND[0], action.word + self.LAND[1]
        if address == RING_CTRL:
            old = self.ring_ctrl
            self.ring_ctrl = data & 3
            for bit, name in ((0, "core"), (1, "smp")):
                if (old >> bit) & 1 != (self.ring_ctrl >> bit) & 1:
                    state = "on" if (self.ring_ctrl >> bit) & 1 else "off"
                    action.effects.append((f"{name}_reset_{state}", lo, hi + 1, None))
        else:
            action.effects.append(("write", lo, hi, (address, data)))
        return action

    def read(self, address, word=None, value=None, mask=None):
        action = Action(OP_READ, 0, READ_WORDS, address, value or 0, 0 if mask is None else mask)
        self.place(action, word)
        action.effects.append(("read", action.word + self.LAND[0], action.word + self.LAND[1], address))
        action.model_checked = value is None and mask is None
        return action

    def read_dropped(self, address, word=None):
        return self.place(Action(OP_READ_DROPPED, 0, READ_WORDS, address), word)

    def reset_pin(self, word=None, core_cycle=0, low_ns=RESET_LOW_NS):
        low_words = int(math.ceil(low_ns / 48.828))
        action = Action(OP_RESET_PIN, 0, low_words + 6, data=low_ns, argument=core_cycle)
        self.place(action, word)
        start = action.word
        action.effects.append(("hard_reset_on", start - 10, start + 4, None))
        action.effects.append(("hard_reset_off", start + low_words - 10, start + low_words + 7, None))
        self.ring_ctrl = 0
        return action

    def write_then_reset(self, address, data, cfg_cycles, low_ns=RESET_LOW_NS, word=None):
        low_words = int(math.ceil(low_ns / 48.828))
        assert_word = 69 + int(cfg_cycles * 2.048)
        action = Action(OP_WRITE_THEN_RESET, 0, assert_word + low_words + 8, address, data, low_ns, cfg_cycles)
        self.place(action, word)
        start = action.word
        action.effects.append(("hard_reset_on", start + assert_word - 10, start + assert_word + 5, None))
        action.effects.append(("hard_reset_off", start + assert_word + low_words - 10,
                               start + assert_word + low_words + 7, None))
        self.ring_ctrl = 0
        return action

    def bist(self, on, word=None):
        action = Action(OP_BIST_ON if on else OP_BIST_OFF, 0, 2)
        self.place(action, word)
        action.effects.append(("bist_on" if on else "bist_off", action.word - 10, action.word + 5, None))
        return action

    def bist_check(self, word=None):
        return self.place(Action(OP_BIST_CHECK, 0, READ_WORDS), word)

    def samples_mark(self, word=None):
        return self.place(Action(OP_SAMPLES_MARK, 0, 3 * FRAME_WORDS), word)

    def samples_figure(self, word=None):
        return self.place(Action(OP_SAMPLES_FIGURE, 0, 3 * FRAME_WORDS), word)

    def solve_figure(self, pair, word=None):
        return self.place(Action(OP_SOLVE_FIGURE, 0, 2 * READ_WORDS, argument=1 if pair else 0), word)

    def sample_rate(self, core_cycles, word=None):
        action = Action(OP_SMP_RATE, 0, 1, argument=core_cycles)
        return self.place(action, word)

    def overflow(self, word, fast_words, slow_words):
        self.sample_rate(5, word)
        fast = self.actions[-1]
        fast.effects.append(("overflow", word, word + fast_words, None))
        self.sample_rate(7, word + fast_words)
        self.sample_rate(6, word + fast_words + slow_words)

    def end(self, word=None, drain_words=4000):
        action = Action(OP_END, 0, READ_WORDS * 2, argument=drain_words)
        self.place(action, word)
        action.effects.append(("read", action.word + self.LAND[0], action.word + self.LAND[1],
                               chip_model.REG_STATUS))
        action.model_checked = True
        return action


# model runs


class Outcome:
    def __init__(self):
        self.bursts = []
        self.reads = {}
        self.solves = None
        self.abandons = None


def simulate(pred_order, stream_words, script, variant):
    chip = chip_model.Chip(pred_order)
    events = []
    for order, action in enumerate(script.actions):
        for sequence, (kind, lo, hi, payload) in enumerate(action.effects):
            landing = lo if variant == 0 else hi
            events.append((landing, order, sequence, kind, payload, action))
    events.sort(key=lambda event: event[:3])
    held = {"hard": False, "core": False, "smp": False, "bist": False}
    outcome = Outcome()
    event_index = 0
    for word, (chan, i, q, gates, strobes) in enumerate(stream_words):
        chip.word_index = word
        while event_index < len(events) and events[event_index][0] <= word:
            _, _, _, kind, payload, action = events[event_index]
            event_index += 1
            if kind == "write":
                address, data = payload
                if address >= RING_CTRL or not (held["hard"] or held["core"] or held["bist"]):
                    chip.write(address, data)
                else:
                    raise RuntimeError(f"write to 0x{address:02x} at word {action.word} lands in a core reset")
            elif kind == "read":
                outcome.reads[id(action)] = chip.read(payload)
            elif kind == "hard_reset_on":
                chip.hard_reset()
                held["hard"] = True
                held["core"] = held["smp"] = False
            elif kind == "hard_reset_off":
                held["hard"] = False
            elif kind == "core_reset_on":
                chip.datapath_reset()
                held["core"] = True
            elif kind == "core_reset_off":
                held["core"] = False
            elif kind == "smp_reset_on":
                chip.sample_reset()
                held["smp"] = True
            elif kind == "smp_reset_off":
                held["smp"] = False
            elif kind == "bist_on":
                chip.bist_run()
                held["bist"] = True
            elif kind == "bist_off":
                held["bist"] = False
            elif kind == "overflow":
                chip.status |= chip_model.STATUS_OVERFLOW
            else:
                raise RuntimeError(kind)
        if any(held.values()):
            continue
        chip.word(chan, i & 0x3FF, q & 0x3FF, (gates >> chan) & 1, strobes)
    chip.word_index = len(stream_words)
    chip.close_open_bursts()
    outcome.bursts = chip.bursts
    outcome.solves = list(chip.solves)
    outcome.abandons = list(chip.abandons)
    outcome.tap_history = chip.tap_history
    outcome.strobe_in_burst = list(chip.strobes_in_burst)
    return outcome


def same_burst(one, two):
    if one.symbols == two.symbols:
        return True
    if not (one.cut and two.cut):
        return False

    # a reset cut the burst at different words; the last symbols of the
    # shorter one saw zeros beyond its end, which the chip never sends
    shorter, longer = sorted((one.symbols, two.symbols), key=len)
    common = max(0, len(shorter) - 2)
    return shorter[:common] == longer[:common]


def merge(outcomes, script):
    first, second = outcomes
    if len(first.bursts) != len(second.bursts):
        raise RuntimeError(f"bursts depend on when actions land: {len(first.bursts)} against {len(second.bursts)}")
    for index, (one, two) in enumerate(zip(first.bursts, second.bursts)):
        if one.chan != two.chan or not same_burst(one, two):
            raise RuntimeError(f"burst {index} on channel {one.chan} at word {one.start_word} depends on when "
                               f"actions land")
        one.may_abort = one.may_abort or two.may_abort
        if len(two.symbols) > len(one.symbols):
            one.symbols = two.symbols
    masks = {}
    for action in script.actions:
        if id(action) not in first.reads:
            continue
        differ = first.reads[id(action)] ^ second.reads[id(action)]
        masks[id(action)] = (first.reads[id(action)], differ)
    return first.bursts, masks


# cases


class Case:
    def __init__(self, name, pred_order, seed, smp_phase, smp_delay_ns):
        self.name = name
        self.pred_order = pred_order
        self.rng = random.Random(seed)
        self.stream = Stream(self.rng)
        self.script = Script()
        self.plans = []
        self.smp_phase = smp_phase
        self.smp_delay_ns = smp_delay_ns
        self.cfg = [None, None]
        self.preambles = [None, None]
        self.preamble_levels = [QPSK_LEVEL, QPSK_LEVEL]
        self.checks = []
        self.length = 0

    def preamble(self, chan, pre_len):
        rng = random.Random(self.rng.getrandbits(32))
        level = self.preamble_levels[chan]
        return [(rng.choice((-level, level)), rng.choice((-level, level))) for _ in range(pre_len)]

    def configure(self, cfg0, cfg1, ctrl=None, word=None, load_preamble=True):
        script = self.script
        self.cfg = [cfg0, cfg1]
        script.write(chip_model.REG_EQ_CFG0, cfg0, word)
        script.write(chip_model.REG_EQ_CFG1, cfg1)
        if ctrl is not None:
            script.write(chip_model.REG_CTRL, ctrl)
        if load_preamble:
            self.load_preambles()

    def load_preambles(self, word=None):
        script = self.script
        for chan in (0, 1):
            pre_len = eq.decode_cfg(self.cfg[chan])["pre_len"]
            if self.preambles[chan] is None or len(self.preambles[chan]) < pre_len:
                self.preambles[chan] = self.preamble(chan, pre_len)
            script.write(chip_model.REG_PS_ADDR, chan * 128, word if chan == 0 else None)
            word = None
            for soft_i, soft_q in self.preambles[chan][:pre_len]:
                script.write(chip_model.REG_PS_DATA, ((soft_i & 0xFF) << 8) | (soft_q & 0xFF))

    def burst(self, chan, start_word, payload, gain=0.9, check_tx=False, cfg=None):
        cfg = self.cfg[chan] if cfg is None else cfg
        settings = eq.decode_cfg(cfg)
        plan = BurstPlan(chan, start_word, settings["mod"], settings["pre_len"], payload,
                         self.preambles[chan], gain, self.rng, check_tx)
        self.plans.append(plan)
        return self.stream.add_burst(plan)

    def strobed_burst(self, chan, strobe_word, payload, lead=LEAD_WORDS, **options):
        self.stream.strobe(strobe_word, chan)
        return self.burst(chan, strobe_word + lead, payload, **options)

    def burst_words(self, payload, pre_len=16, share=2):
        return 2 * (payload + pre_len) * share

    def expect(self, check):
        self.checks.append(check)


def write_case(case, directory, stream_words, bursts, masks, tx_plans):
    directory.mkdir(parents=True, exist_ok=True)
    header = f"// generated by {COMMAND}; run {case.name}, PRED_ORDER {case.pred_order}\n"

    lines = []
    for chan, i, q, gates, strobes in stream_words:
        value = (1 << 25) | (strobes << 23) | (gates << 21) | (chan << 20) | ((i & 0x3FF) << 10) | (q & 0x3FF)
        lines.append(f"{value:07x}")
    (directory / "stimulus.hex").write_text(header + "\n".join(lines) + "\n")

    lines = []
    for action in case.script.actions:
        if id(action) in masks and getattr(action, "model_checked", False):
            value, differ = masks[id(action)]
            address = chip_model.REG_STATUS if action.op == OP_END else action.address
            mask = REGISTER_MASKS.get(address, 0xFFFF) & ~differ
            if address == chip_model.REG_STATUS:
                mask &= ~abort_bits(bursts)
            action.data = value
            action.mask = mask
        lines.append(action.encode())
    (directory / "actions.hex").write_text(header + "\n".join(lines) + "\n")

    lines = []
    entries = 0
    for burst in bursts:
        if not burst.symbols:
            continue
        plan = tx_plans.get(id(burst))
        for index, (soft_i, soft_q) in enumerate(burst.symbols):
            check = plan is not None and plan.check_tx
            tx_i = tx_q = 0
            tolerance = 0
            if check:
                tx_i, tx_q = plan.symbols[plan.pre_len + index]
                tolerance = tx_tolerance(plan.modulation)
            value = ((1 << 55) | (burst.chan << 54) | (int(index == 0) << 53)
                     | (int(index == len(burst.symbols) - 1) << 52) | (int(burst.may_abort) << 51)
                     | (int(check) << 50) | (tolerance << 40) | ((soft_i & 0xFF) << 24)
                     | ((soft_q & 0xFF) << 16) | ((tx_i & 0xFF) << 8) | (tx_q & 0xFF))
            lines.append(f"{value:014x}")
            entries += 1
    (directory / "expected.hex").write_text(header + "\n".join(lines) + "\n")

    watchdog_us = int(len(stream_words) / WORDS_PER_US * 1.5 + 800)
    info = [0xB2C00001, case.pred_order, len(stream_words), len(case.script.actions), entries,
            int(case.smp_phase * 1000), int(case.smp_delay_ns * 1000), RING_DELAY_PS, watchdog_us]
    (directory / "info.hex").write_text(header + "\n".join(f"{value:08x}" for value in info) + "\n")
    return entries


def abort_bits(bursts):
    bits = 0
    for burst in bursts:
        if burst.may_abort:
            bits |= chip_model.status_abort(burst.chan)
    return bits


def tx_tolerance(modulation):
    levels = eq.constellation(modulation)
    return (levels[1] - levels[0]) // 2 - 1 if len(levels) > 2 else levels[1] - 1


def attach_plans(case, bursts):
    plans = {}
    by_start = {}
    for plan in case.plans:
        if plan.first_word is not None:
            by_start[(plan.chan, plan.first_word)] = plan
    for burst in bursts:
        plan = by_start.get((burst.chan, burst.start_word))
        if plan is not None:
            plans[id(burst)] = plan
    return plans


def decision_errors(burst, plan):
    tolerance = tx_tolerance(plan.modulation)
    errors = 0
    for index, (soft_i, soft_q) in enumerate(burst.symbols):
        sent_i, sent_q = plan.symbols[plan.pre_len + index]
        errors += int(abs(soft_i - sent_i) > tolerance or abs(soft_q - sent_q) > tolerance)
    return errors


# runs

P_SHORT = 16


def flush(case, word):
    # a silent window is complete and all zero whatever word the chip started
    # on; the strobe folds it, its solve is abandoned, and the next window
    # starts at a known word
    case.stream.strobe(word, 0)
    case.stream.strobe(word, 1)
    case.script.write(chip_model.REG_STATUS, STATUS_CHECKED, word + 20)
    return word + 20


def start(case, cfg0, cfg1, ctrl=None):
    case.configure(cfg0, cfg1, ctrl, word=8)
    word = max(case.script.cursor + 40, 2 * WINDOW_SAMPLES + 4 * case.pred_order + 200)
    case.stream.silence(0, word + 1)
    return flush(case, word)


def quiet_window(case, word):
    return word + 2 * WINDOW_SAMPLES + 4 * case.pred_order + 200


def ingress(case, word, chan, *tones):
    case.stream.set_tones(word, chan, list(tones))


def gap_window(case):
    return 2 * WINDOW_SAMPLES + 2 * case.pred_order + 120


def run_basic(case):
    word = start(case, eq_cfg(eq.QPSK, P_SHORT), eq_cfg(eq.QAM16, P_SHORT))
    ingress(case, word, 0, Tone(0.11, 200.0, 0.3))
    ingress(case, word, 1, Tone(-0.21, 150.0, 1.0), Tone(0.31, 90.0, 2.0))

    # gaps of 90 us, shorter than the window, over several bursts
    gap = words(90)
    for index in range(6):
        if index == 3:
            ingress(case, word, 0, Tone(-0.3, 230.0, 0.0))
        case.strobed_burst(0, word + gap - LEAD_WORDS, 60)
        case.strobed_burst(1, word + gap - LEAD_WORDS + 16, 60)
        if index == 1:
            # the first strobes still fold the silent window
            case.script.write(chip_model.REG_STATUS, STATUS_CHECKED, word + gap - LEAD_WORDS + 100)
        word += gap + 16 + case.burst_words(60)
    case.expect(("solves", 0, 2))
    case.expect(("solves", 1, 2))
    case.expect(("taps_change", 0))
    return word + 200


def run_qam64(case):
    word = start(case, eq_cfg(eq.QAM64, 24), eq_cfg(eq.QAM64, 24))
    ingress(case, word, 0, Tone(0.17, 250.0, 0.1))
    ingress(case, word, 1, Tone(-0.07, 250.0, 0.4))
    word += gap_window(case)
    case.strobed_burst(0, word, 150)
    case.strobed_burst(1, word + 30, 150)
    word += 30 + LEAD_WORDS + case.burst_words(150, 24) + 40

    # ingress fading evenly from 400 to 200 LSB over the next window
    fade_stop = word + gap_window(case)
    ingress(case, word, 0, Tone(0.17, 400.0, 0.1, 200.0, (word, fade_stop)))
    ingress(case, word, 1, Tone(-0.07, 400.0, 0.4, 200.0, (word, fade_stop)))
    word = fade_stop
    case.strobed_burst(0, word, 150)
    case.strobed_burst(1, word + 30, 150)
    word += 30 + LEAD_WORDS + case.burst_words(150, 24) + 200
    case.expect(("solves", 0, 2))
    case.expect(("solves", 1, 2))
    case.expect(("not_abandoned_after_start", 0))
    case.expect(("not_abandoned_after_start", 1))
    return word


def run_carrier(case):
    word = start(case, eq_cfg(eq.QAM64, 32), eq_cfg(eq.QPSK, 8))
    ingress(case, word, 0, Tone(0.0, 400.0, 0.6))
    ingress(case, word, 1, Tone(0.23, 200.0, 0.0))
    word += gap_window(case)
    case.strobed_burst(0, word, 200, check_tx=True)
    case.strobed_burst(1, word + 40, 100)
    word += 40 + LEAD_WORDS + case.burst_words(200, 32) + 200
    case.expect(("solves", 0, 1))
    word += chip_model.Chip.DRAIN_WORDS
    for seed in CARRIER_SCENES:
        word = carrier_scene(case, word, seed)
    return word


# scenes of the carrier case drawn at random, each after a core reset, with
# three 64-QAM bursts on each channel under a steady carrier at band centre
CARRIER_SCENES = (1, 2, 3, 4, 5, 6)
SCENE_PRE_LEN = 32
SCENE_PAYLOAD = 150
SCENE_BURSTS = 3
SCENE_GAP_EXTRA = 270


def carrier_scene(case, word, seed):
    rng = random.Random(seed)
    script = case.script
    order = case.pred_order
    cfg = eq_cfg(eq.QAM64, SCENE_PRE_LEN)
    levels = eq.constellation(eq.QAM64)
    word = max(word, script.cursor) + 1 & ~1

    # core reset and set-up in silence
    script.write(RING_CTRL, 1, word)
    script.write(RING_CTRL, 0)
    case.cfg = [cfg, cfg]
    script.write(chip_model.REG_EQ_CFG0, cfg)
    script.write(chip_model.REG_EQ_CFG1, cfg)
    script.write(chip_model.REG_CTRL, order + 0x20)
    case.preambles = [[(rng.choice(levels), rng.choice(levels)) for _ in range(SCENE_PRE_LEN)] for _ in (0, 1)]
    case.load_preambles()
    flush_word = max(quiet_window(case, word), script.cursor) + 1 & ~1
    case.stream.silence(word, flush_word + 1)
    flush(case, flush_word)

    # the carrier's phase stays within 0.3 rad of a diagonal, so that the
    # input never clips
    for chan in (0, 1):
        phase = math.pi / 4 + rng.randrange(4) * math.pi / 2 + rng.uniform(-0.3, 0.3)
        ingress(case, flush_word, chan, Tone(0.0, 400.0, phase))
    case.stream.set_noise(flush_word, 0.8, random.Random(rng.getrandbits(32)))

    # bursts at 8 to 10 LSB for each unit of the odd-integer levels
    gap = 2 * (WINDOW_SAMPLES + order + SCENE_GAP_EXTRA)
    length = 2 * 2 * (SCENE_PRE_LEN + SCENE_PAYLOAD)
    step = levels[1] - levels[0]
    end = flush_word
    for chan, lag in ((0, 0), (1, rng.randint(0, 40))):
        begin = flush_word + lag
        for _ in range(SCENE_BURSTS):
            burst_word = begin + gap
            case.stream.strobe(burst_word - words(rng.uniform(20.0, 23.0)), chan)
            gain = rng.uniform(8.0, 10.0) * 2 / step * cmath.exp(1j * rng.uniform(0, 2 * math.pi))
            plan = BurstPlan(chan, burst_word, eq.QAM64, SCENE_PRE_LEN, SCENE_PAYLOAD, case.preambles[chan],
                             gain, rng, check_tx=True)
            case.plans.append(plan)
            case.stream.add_burst(plan)
            begin = burst_word + length
        end = max(end, begin)
    return end + chip_model.Chip.DRAIN_WORDS


def run_workload(case):
    word = start(case, eq_cfg(eq.QAM64, P_SHORT), eq_cfg(eq.QAM64, P_SHORT))
    ingress(case, word, 0, Tone(0.13, 340.0, 0.0), Tone(-0.29, 160.0, 1.0))
    ingress(case, word, 1, Tone(-0.19, 340.0, 2.0), Tone(0.37, 160.0, 0.5))
    case.script.samples_mark(case.script.cursor + 10)

    # each channel's gap window runs under the other channel's burst
    payload = 260
    burst = case.burst_words(payload)
    gap = gap_window(case) + LEAD_WORDS
    period = gap + burst
    for cycle in range(2):
        base = word + cycle * period + gap - LEAD_WORDS
        case.strobed_burst(0, base, payload)
        case.strobed_burst(1, base + period // 2, payload)
    end = word + 2 * period + period // 2 + 200
    case.script.samples_figure(end - 3 * FRAME_WORDS - 50)
    case.expect(("solves", 0, 2))
    case.expect(("solves", 1, 2))
    return end


def run_throughput(case):
    word = start(case, eq_cfg(eq.QAM16, P_SHORT), eq_cfg(eq.QPSK, P_SHORT))
    runs = []
    rng = random.Random(case.rng.getrandbits(32))
    chan = 0
    while len(runs) < 200000:
        runs.extend([chan] * rng.randint(1, 8))
        chan ^= 1
    start_word = word
    case.stream.pattern = lambda index: index & 1 if index < start_word else runs[index]
    ingress(case, word, 0, Tone(0.09, 220.0, 0.0))
    ingress(case, word, 1, Tone(-0.33, 220.0, 0.0))
    case.script.samples_mark(case.script.cursor + 10)
    word += gap_window(case) + 400
    case.strobed_burst(0, word, 140)
    case.strobed_burst(1, word, 140)
    word += LEAD_WORDS + case.burst_words(140) + 600
    case.script.samples_figure(word)

    # a faster sample clock overfills the FIFO, a slower one drains it again
    word = case.script.cursor + 40
    case.script.overflow(word, 200, 120)
    case.script.read(chip_model.REG_STATUS, case.script.cursor + 20)
    case.script.write(chip_model.REG_STATUS, chip_model.STATUS_OVERFLOW)
    case.script.read(chip_model.REG_STATUS, None)
    case.expect(("solves", 0, 1))
    case.expect(("solves", 1, 1))
    return case.script.cursor + 100


def run_solver(case):
    word = start(case, eq_cfg(eq.QPSK, P_SHORT), eq_cfg(eq.QPSK, P_SHORT))
    ingress(case, word, 0, Tone(0.21, 250.0, 0.0))
    ingress(case, word, 1, Tone(-0.12, 250.0, 1.0))
    word += gap_window(case)

    # idle solve of channel 0
    case.strobed_burst(0, word, 60)
    case.script.solve_figure(False, word + 200)
    word = max(case.script.cursor, word + LEAD_WORDS + case.burst_words(60)) + gap_window(case)

    # both channels in one word
    case.stream.strobe(word, 1)
    case.strobed_burst(0, word, 60)
    case.burst(1, word + LEAD_WORDS, 60)
    case.script.solve_figure(True, word + 420)
    word = max(case.script.cursor, word + LEAD_WORDS + case.burst_words(60)) + gap_window(case)

    # channel 1 strobes again while its own solve runs
    case.stream.strobe(word, 1)
    case.strobed_burst(1, word + 40, 60)
    word += 40 + LEAD_WORDS + case.burst_words(60) + 200
    case.expect(("solves", 0, 2))
    case.expect(("solves", 1, 3))
    return word


def run_ring(case):
    script = case.script
    order = case.pred_order
    reset_reads = [
        (chip_model.REG_ID, 0xB2C0 + order, 0xFFFF),
        (chip_model.REG_CTRL, order + 0x20, 0x007F),
        (chip_model.REG_EQ_CFG0, eq.EQ_CFG_RESET, 0xFFFF),
        (chip_model.REG_EQ_CFG1, eq.EQ_CFG_RESET, 0xFFFF),
        (chip_model.REG_STATUS, 0, STATUS_CHECKED),
        (chip_model.REG_SAMPLES_HI, 0, 0xFFFF),
        (chip_model.REG_SOLVE_CYCLES0, 0, 0xFFFF),
        (chip_model.REG_SOLVE_CYCLES1, 0, 0xFFFF),
        (chip_model.REG_BIST_STATUS, 0, 0x001F),
        (chip_model.REG_PS_ADDR, 0, 0x00FF),
        (RING_CTRL, 0, 0x0003),
        (chip_model.REG_RING_STATUS, 0, 0x0003),
        (0x20, 0, 0xFFFF),
        (0x7D, 0, 0xFFFF),
    ]
    script.cursor = 8
    for address, value, mask in reset_reads:
        script.read(address, None, value, mask)

    # write and read back
    script.write(chip_model.REG_CTRL, 0x0035)
    script.read(chip_model.REG_CTRL, None, 0x0035, 0x007F)
    script.write(chip_model.REG_EQ_CFG0, 0x5A5A)
    script.read(chip_model.REG_EQ_CFG0, None, 0x5A5A, 0xFFFF)
    script.write(chip_model.REG_EQ_CFG1, 0xA5A5)
    script.read(chip_model.REG_EQ_CFG1, None, 0xA5A5, 0xFFFF)
    script.write(0x20, 0x1234)
    script.read(0x20, None, 0, 0xFFFF)
    script.write(chip_model.REG_PS_ADDR, 0xFE)
    script.read(chip_model.REG_PS_ADDR, None, 0xFE, 0x00FF)
    script.write(chip_model.REG_PS_DATA, 0x1357)
    script.write(chip_model.REG_PS_DATA, 0x9BDF)
    script.read(chip_model.REG_PS_ADDR, None, 0x00, 0x00FF)
    script.write(chip_model.REG_PS_ADDR, 0xFE)
    script.read(chip_model.REG_PS_DATA, None, 0x1357, 0xFFFF)
    script.read(chip_model.REG_PS_DATA, None, 0x9BDF, 0xFFFF)

    # a transfer dropped while the core is in reset
    script.write(RING_CTRL, 1)
    script.read(chip_model.REG_RING_STATUS, None, 0x0002, 0x0003)
    script.read_dropped(chip_model.REG_CTRL)
    script.read(chip_model.REG_RING_STATUS, None, 0x0003, 0x0003)
    script.write(RING_CTRL, 0)
    script.read(chip_model.REG_CTRL, None, 0x0035, 0x007F)
    script.read(chip_model.REG_EQ_CFG0, None, 0x5A5A, 0xFFFF)
    script.write(chip_model.REG_RING_STATUS, 1)
    script.read(chip_model.REG_RING_STATUS, None, 0x0000, 0x0003)
    script.write(chip_model.REG_CTRL, order + 0x20)

    # sticky status bits clear where a one is written
    word = quiet_window(case, script.cursor)
    case.stream.silence(0, word + 1)
    flush_word = word
    case.stream.strobe(flush_word, 0)
    case.stream.strobe(flush_word, 1)
    script.read(chip_model.REG_STATUS, flush_word + 20)
    script.write(chip_model.REG_STATUS, chip_model.status_abandoned(0))
    script.read(chip_model.REG_STATUS, None)
    script.write(chip_model.REG_STATUS, STATUS_CHECKED)
    script.read(chip_model.REG_STATUS, None)
    case.expect(("abandoned", 0))
    return script.cursor + 40


def run_order(case):
    script = case.script
    order = case.pred_order
    word = start(case, eq_cfg(eq.QPSK, P_SHORT), eq_cfg(eq.QAM16, P_SHORT))
    ingress(case, word, 0, Tone(0.15, 220.0, 0.0))
    ingress(case, word, 1, Tone(-0.25, 220.0, 0.7))
    word += gap_window(case)
    case.strobed_burst(0, word, 50)
    case.strobed_burst(1, word + 20, 50)
    word += 20 + LEAD_WORDS + case.burst_words(50) + 40

    # an order change restarts the window, so it lands in silence that
    # fills a whole window before the next strobe
    for ctrl in (0x24, 0x31, 0x5F):
        quiet_end = quiet_window(case, word + 300)
        case.stream.silence(word, quiet_end + 1)
        script.write(chip_model.REG_CTRL, ctrl, word + 20)
        in_use = ctrl & 0xF if 1 <= ctrl & 0xF <= order else order
        script.read(chip_model.REG_CTRL, None, (ctrl & 0x0070) | in_use, 0x007F)
        flush(case, quiet_end)
        word = quiet_end + 20 + FRAME_WORDS + 20
        ingress(case, word, 0, Tone(0.15, 220.0, 0.0))
        ingress(case, word, 1, Tone(-0.25, 220.0, 0.7))
        word += gap_window(case)
        case.strobed_burst(0, word, 50)
        case.strobed_burst(1, word + 20, 50)
        word += 20 + LEAD_WORDS + case.burst_words(50) + 40
    case.expect(("solves", 0, 4))
    case.expect(("solves", 1, 4))
    return word + 200


def run_bist(case):
    script = case.script
    word = start(case, eq_cfg(eq.QPSK, P_SHORT), eq_cfg(eq.QPSK, P_SHORT))
    ingress(case, word, 0, Tone(0.19, 200.0, 0.0))
    ingress(case, word, 1, Tone(-0.08, 200.0, 0.5))
    word += gap_window(case)
    case.strobed_burst(0, word, 60)
    victim = case.strobed_burst(1, word + 200, 200)

    # bist requested while channel 1 is in its burst
    enter = word + 200 + LEAD_WORDS + 200
    victim.cut_word = enter + 7
    script.bist(True, enter)
    script.bist(False, enter + BIST_WORDS)
    script.bist_check()
    script.write(RING_CTRL, 1)
    script.write(RING_CTRL, 0)
    case.load_preambles(script.cursor + 10)
    word = max(script.cursor + 40, quiet_window(case, script.cursor - 2 * FRAME_WORDS - 2 * P_SHORT * FRAME_WORDS))
    case.stream.silence(enter + 8, word + 1)
    flush(case, word)
    word += 20 + FRAME_WORDS + 20
    ingress(case, word, 0, Tone(0.19, 200.0, 0.0))
    ingress(case, word, 1, Tone(-0.08, 200.0, 0.5))
    word += gap_window(case)
    case.strobed_burst(0, word, 60)
    case.strobed_burst(1, word + 30, 60)
    case.expect(("solves", 0, 2))
    case.expect(("solves", 1, 2))
    return word + 30 + LEAD_WORDS + case.burst_words(60) + 200


def run_resets(case):
    script = case.script
    cfg = (eq_cfg(eq.QPSK, P_SHORT), eq_cfg(eq.QPSK, P_SHORT))
    word = start(case, *cfg)

    # core soft reset in mid-burst on channel 0
    victim = case.burst(0, word, 150)
    case.burst(1, word + 40, 40)
    assertion = script.write(RING_CTRL, 1, word + 250)
    victim.cut_word = assertion.word + Script.LAND[1] + 2
    script.write(RING_CTRL, 0)
    script.read(chip_model.REG_CTRL, None)
    word = script.cursor + 40
    case.burst(0, word, 40)
    case.burst(1, word, 40)
    word += case.burst_words(40) + chip_model.Chip.DRAIN_WORDS

    # sample soft reset in mid-burst on both channels
    victim = case.burst(1, word, 150)
    other = case.burst(0, word + 100, 150)
    assertion = script.write(RING_CTRL, 2, word + 250)
    victim.cut_word = assertion.word + Script.LAND[1] + 2
    other.cut_word = victim.cut_word
    script.write(RING_CTRL, 0)
    script.read(chip_model.REG_STATUS, None)
    word = script.cursor + 40
    case.burst(0, word, 40)
    case.burst(1, word, 40)
    word += case.burst_words(40) + chip_model.Chip.DRAIN_WORDS

    # both soft resets together, then each alone in successive phases
    victim = case.burst(0, word, 150)
    assertion = script.write(RING_CTRL, 3, word + 250)
    victim.cut_word = assertion.word + Script.LAND[1] + 2
    script.write(RING_CTRL, 0)
    for _ in range(6):
        script.write(RING_CTRL, 1)
        script.write(RING_CTRL, 0)
        script.read(chip_model.REG_CTRL, None)
    for _ in range(6):
        script.write(RING_CTRL, 2)
        script.write(RING_CTRL, 0)
    script.read(chip_model.REG_STATUS, None)
    word = script.cursor + 40
    case.burst(0, word, 40)
    case.burst(1, word, 40)
    word += case.burst_words(40) + chip_model.Chip.DRAIN_WORDS

    # rst_n in mid-burst, then in each core cycle of a sample transfer
    # the pulse is longer here so that the gate can fall while it lasts
    victim = case.burst(1, word, 150)
    pulse = script.reset_pin(word + 300, 0, low_ns=2000)
    victim.cut_word = pulse.word + 6
    case.configure(*cfg, load_preamble=False)
    for core_cycle in range(1, 7):
        script.reset_pin(script.cursor + 8, core_cycle)
        script.read(chip_model.REG_CTRL, None)
    script.write(chip_model.REG_EQ_CFG0, cfg[0])
    script.write(chip_model.REG_EQ_CFG1, cfg[1])
    word = script.cursor + 40
    case.burst(0, word, 40)
    case.burst(1, word + 20, 40)
    word += 20 + case.burst_words(40) + chip_model.Chip.DRAIN_WORDS

    # rst_n in each clk_cfg cycle of a ring transfer into the core
    script.write_then_reset(chip_model.REG_CTRL, 0x0023, 0, word=max(word, script.cursor + 4))
    for cfg_cycle in range(1, 12):
        script.write_then_reset(chip_model.REG_CTRL, 0x0023, cfg_cycle)
    script.read(chip_model.REG_CTRL, None, case.pred_order + 0x20, 0x007F)
    script.write(chip_model.REG_EQ_CFG0, cfg[0])
    script.write(chip_model.REG_EQ_CFG1, cfg[1])
    word = script.cursor + 40
    case.burst(0, word, 40)
    case.burst(1, word + 20, 40)
    return word + 20 + case.burst_words(40) + 200


def run_long_gap(case):

    # channel 1 trains on a weak burst against a preamble stored at a quarter
    # of the decision scale, so the equalizer scales its estimates up
    case.preamble_levels[1] = QPSK_LEVEL // 4
    word = start(case, eq_cfg(eq.QAM16, P_SHORT), eq_cfg(eq.QPSK, 8))
    ingress(case, word, 0, Tone(0.07, 360.0, 0.0), Tone(-0.23, 180.0, 1.0))
    ingress(case, word, 1, Tone(-0.31, 360.0, 0.0), Tone(0.19, 180.0, 2.0))
    word += words(420)
    case.strobed_burst(0, word, 100)
    case.strobed_burst(1, word + 30, 100, gain=0.1)
    word += 30 + LEAD_WORDS + case.burst_words(100) + 200
    case.expect(("solves", 0, 1))
    case.expect(("solves", 1, 1))
    case.expect(("not_abandoned_after_start", 0))
    case.expect(("not_abandoned_after_start", 1))
    return word


def run_protocol(case):
    script = case.script
    word = start(case, eq_cfg(eq.QPSK, P_SHORT), eq_cfg(eq.QPSK, P_SHORT))
    ingress(case, word, 0, Tone(0.12, 200.0, 0.0))
    ingress(case, word, 1, Tone(-0.18, 200.0, 0.5))
    case.stream.random_untagged_gates(word, word + 100000)
    word += gap_window(case)
    case.strobed_burst(0, word, 60)
    case.strobed_burst(1, word + 20, 60)
    end = word + 20 + LEAD_WORDS + case.burst_words(60)

    # bursts right behind the previous one of their channel, while its tail
    # is still being equalized; channel 0's has an odd number of samples and
    # is too short for its preamble, so it sends nothing
    case.burst(1, end + 10, 60)
    short_start = (word + LEAD_WORDS + case.burst_words(60) + 10) & ~1
    short = case.burst(0, short_start, 40)
    short.cut_word = short_start + 65
    word = end + 10 + case.burst_words(60) + gap_window(case)

    # strobe inside an open burst, burst without a strobe
    case.strobed_burst(0, word, 120)
    case.stream.strobe(word + LEAD_WORDS + 200, 0)
    case.burst(1, word + 100, 120)
    word += LEAD_WORDS + case.burst_words(120) + 100
    script.read(chip_model.REG_STATUS, word + chip_model.Chip.DRAIN_WORDS)
    script.write(chip_model.REG_STATUS, STATUS_CHECKED)
    script.read(chip_model.REG_STATUS, None)

    # strobe with no gap samples right after a core reset
    script.write(RING_CTRL, 1)
    release = script.write(RING_CTRL, 0)
    strobe = release.word + Script.LAND[1] + 4
    case.strobed_burst(0, strobe, 60)
    case.strobed_burst(1, strobe, 60)
    word = strobe + LEAD_WORDS + case.burst_words(60) + 200
    case.expect(("stale", 0))
    case.expect(("stale", 1))
    case.expect(("strobe_in_burst", 0))
    return word


def run_queue(case):
    script = case.script
    order = case.pred_order
    long_cfg = eq_cfg(eq.QAM64, 128)
    short_cfg = eq_cfg(eq.QAM64, 8)
    word = start(case, long_cfg, long_cfg, ctrl=0x20 + order)
    ingress(case, word, 0, Tone(0.14, 150.0, 0.0))
    ingress(case, word, 1, Tone(-0.22, 150.0, 0.9))
    gap = 2 * (WINDOW_SAMPLES + order + 270)
    short_gap = 2 * 205

    # a long burst opened on both channels in one pair of words, a short burst
    # and a third burst, each 205 samples after the previous one's closing word,
    # which carries the strobe; the lagging channel opens the third while its
    # first is still equalized
    for short_samples, short_pre in ((1, 128), (4, 128), (18, 8), (22, 8)):
        word = (word + gap) & ~1
        closing = []
        for chan in (0, 1):
            first = case.strobed_burst(chan, word - LEAD_WORDS + chan, 300)
            closing.append(first.start_word + 2 * len(first.waveform))
            case.stream.strobe(closing[chan], chan)
        if short_pre != 128:
            script.write(chip_model.REG_EQ_CFG0, short_cfg, closing[1] + 20)
            script.write(chip_model.REG_EQ_CFG1, short_cfg)
        for chan in (0, 1):
            short = case.burst(chan, closing[chan] + short_gap, 3, cfg=short_cfg if short_pre != 128 else long_cfg)
            short.waveform = short.waveform[:short_samples]
            closing[chan] = short.start_word + 2 * short_samples
            case.stream.strobe(closing[chan], chan)
        if short_pre != 128:
            script.write(chip_model.REG_EQ_CFG0, long_cfg, closing[1] + 20)
            script.write(chip_model.REG_EQ_CFG1, long_cfg)
        for chan in (0, 1):
            third = case.burst(chan, closing[chan] + short_gap, 100)
        word = third.start_word + 2 * len(third.waveform)

        # cleared after each read, so that a read covers its own sequence
        script.read(chip_model.REG_STATUS, word + chip_model.Chip.DRAIN_WORDS)
        script.write(chip_model.REG_STATUS, STATUS_CHECKED)
        word = max(word, script.cursor)
    case.expect(("solves", 0, 12))
    case.expect(("solves", 1, 12))
    return word + 200


RUNS = {
    "basic": (run_basic, 11, 0.0, 2.0),
    "qam64": (run_qam64, 12, 7.3, 22.0),
    "carrier": (run_carrier, 13, 15.1, 12.0),
    "workload": (run_workload, 14, 23.9, 6.0),
    "throughput": (run_throughput, 15, 31.4, 17.0),
    "solver": (run_solver, 16, 40.2, 2.0),
    "ring": (run_ring, 17, 4.4, 9.0),
    "order": (run_order, 18, 45.0, 19.0),
    "bist": (run_bist, 19, 19.5, 21.0),
    "resets": (run_resets, 20, 27.0, 3.5),
    "long_gap": (run_long_gap, 21, 35.6, 14.0),
    "protocol": (run_protocol, 22, 11.7, 8.0),
    "queue": (run_queue, 23, 38.6, 5.0),
}


def check_expectations(case, outcome, bursts, plans):
    problems = []
    for check in case.checks:
        kind = check[0]
        if kind == "solves" and outcome.solves[check[1]] < check[2]:
            problems.append(f"channel {check[1]} solved {outcome.solves[check[1]]} times, at least {check[2]} planned")
        elif kind == "not_abandoned_after_start" and outcome.abandons[check[1]] > 1:
            problems.append(f"channel {check[1]} abandoned {outcome.abandons[check[1]] - 1} solves after the start")
        elif kind == "abandoned" and not outcome.abandons[check[1]]:
            problems.append(f"channel {check[1]} abandoned no solve")
        elif kind == "strobe_in_burst" and not outcome.strobe_in_burst[check[1]]:
            problems.append(f"no strobe in a burst of channel {check[1]}")
        elif kind == "stale" and not any(burst.stale and burst.chan == check[1] for burst in bursts):
            problems.append(f"no burst on channel {check[1]} met stale taps")
        elif kind == "taps_change" and len(set(map(tuple, outcome.tap_history[check[1]]))) < 2:
            problems.append(f"the taps of channel {check[1]} never changed")
    return problems


def decision_summary(bursts, plans):
    checked = [0, 0]
    errors = [0, 0]
    for burst in bursts:
        plan = plans.get(id(burst))
        if plan is None or not burst.symbols or burst.may_abort:
            continue
        slot = int(plan.check_tx)
        checked[slot] += len(burst.symbols)
        errors[slot] += decision_errors(burst, plan)
    return checked, errors


def generate(name, pred_order, out, verbose=True):
    builder, seed, smp_phase, smp_delay = RUNS[name]
    case = Case(name, pred_order, seed, smp_phase, smp_delay)
    length = builder(case)
    end_word = max(length, case.script.cursor + 10)
    case.script.end(end_word)
    total = case.script.cursor + 20
    stream_words = case.stream.render(total)
    outcomes = [simulate(pred_order, stream_words, case.script, variant) for variant in (0, 1)]
    bursts, masks = merge(outcomes, case.script)
    plans = attach_plans(case, bursts)
    entries = write_case(case, out / f"order{pred_order}" / name, stream_words, bursts, masks, plans)
    problems = check_expectations(case, outcomes[0], bursts, plans)
    if verbose:
        aborts = sum(1 for burst in bursts if burst.may_abort)
        print(f"{name}: {len(stream_words)} words, {len(case.script.actions)} actions, {len(bursts)} bursts "
              f"({aborts} may abort), {entries} symbols, solves {outcomes[0].solves}, "
              f"abandoned {outcomes[0].abandons}")
        checked, errors = decision_summary(bursts, plans)
        if checked[1]:
            print(f"  {name}: model decisions against transmitted symbols, checked by the bench: "
                  f"{errors[1]} of {checked[1]} differ")
        if checked[0]:
            print(f"  {name}: model decisions against transmitted symbols, not checked: "
                  f"{errors[0]} of {checked[0]} differ")
        for problem in problems:
            print(f"  {name}: {problem}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", type=int, default=10)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--runs", default=",".join(RUNS))
    arguments = parser.parse_args()
    failed = []
    for name in arguments.runs.split(","):
        try:
            problems = generate(name, arguments.order, arguments.out)
        except RuntimeError as error:
            print(f"{name}: not generated: {error}")
            failed.append(name)
            continue
        if problems:
            failed.append(name)
    if failed:
        print("runs whose cases miss their aim: " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
