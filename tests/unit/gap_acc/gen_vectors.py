"""Word streams and expected results for the gap accumulator testbench."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.gap_acc import ACTIVE, WINDOW, GapAccumulator  # noqa: E402

# a fold pair and its solve requests are over well inside this many cycles
QUIET_CYCLES = 150


class Channel:
    def __init__(self, rng):
        self.rng = rng
        self.in_burst = False
        self.remaining = rng.randint(0, 40)
        self.strobe_at = None
        self.constant = None
        self.phase = rng.random() * 6.28

    def next_gap(self):
        kind = self.rng.random()
        if kind < 0.25:
            length = self.rng.randint(1, 120)
        elif kind < 0.4:
            length = self.rng.randint(200, 1000)
        else:
            length = self.rng.randint(1040, 3000)
        self.remaining = length
        self.strobe_at = self.rng.randint(0, min(length - 1, 100)) if self.rng.random() < 0.9 else None
        self.constant = (-512, -512) if self.rng.random() < 0.1 else None

    def next_burst(self):
        self.remaining = self.rng.randint(1, 200) if self.rng.random() < 0.8 else self.rng.randint(1, 4)


def sample(rng, channel):
    if channel.constant:
        return channel.constant
    if rng.random() < 0.5:
        return rng.randint(-512, 511), rng.randint(-512, 511)
    channel.phase += 0.7
    amplitude = rng.choice((30, 200, 511))
    return (max(-512, min(511, round(amplitude * math.cos(channel.phase)) + rng.randint(-3, 3))),
            max(-512, min(511, round(amplitude * math.sin(channel.phase)) + rng.randint(-3, 3))))


def generate(pred_order, seed, cycles, out_dir):
    rng = random.Random(seed)
    model = GapAccumulator(pred_order)
    order = pred_order
    shift = 2
    model.set_avg_shift(shift)
    channels = [Channel(rng), Channel(rng)]
    solves = [[], [], []]
    lines = []
    expect_next = 0
    next_word = 3
    run_chan = 0
    follow = [0, 0]
    strobe_next = 0
    last_strobe = -QUIET_CYCLES
    reset_until = -1
    counts = {"words": 0, "strobes": 0, "in_burst": 0, "order_changes": 0, "aborts": 0, "double": 0,
              "completing": 0}

    for cycle in range(cycles):
        valid = 0
        chan = 0
        i = q = 0
        gate = 0
        strobes = 0
        smp_reset = 0
        expect = expect_next
        expect_next = 0

        quiet = cycle - last_strobe >= QUIET_CYCLES
        if quiet and cycle != next_word and cycle % 70000 == 50000:
            new_order = rng.choice([value for value in range(1, pred_order + 1) if value != order])
            order = new_order
            model.set_order(order)
            counts["order_changes"] += 1
        if quiet and cycle != next_word and cycle % 30000 == 1000:
            shift = rng.randint(0, 7)
            model.set_avg_shift(shift)

        if cycle % 23000 == 11000 and cycle < next_word - 1:
            reset_until = cycle + rng.randint(1, 8)
            next_word = max(next_word, reset_until + 2)
            counts["aborts"] += 1
        if cycle <= reset_until:
            smp_reset = 1
            model.sample_reset()

        if cycle == next_word and cycle < cycles - 50:
            if rng.random() < 0.3:
                run_chan ^= 1
            chan = run_chan
            channel = channels[chan]
            valid = 1
            if cycle < 10:
                strobes = 3
            strobes |= strobe_next
            strobe_next = 0
            if channel.in_burst:
                gate = 1
                i, q = rng.randint(-512, 511), rng.randint(-512, 511)
                channel.remaining -= 1
                if channel.remaining <= 0:
                    channel.in_burst = False
                    channel.next_gap()
                if rng.random() < 0.01:
                    strobes |= 1 << chan
            else:
                i, q = sample(rng, channel)

                # strobe on the word that completes the window or on the next word, with the
                # lane products of the words before it still in flight
                completing = (model.state[chan] == ACTIVE and model.count[chan] == WINDOW - 1
                              and not model.burst_open[chan])
                if completing and rng.random() < 0.5:
                    if rng.random() < 0.5:
                        strobes |= 1 << chan
                    else:
                        strobe_next = 1 << chan
                    counts["completing"] += 1

                other = chan ^ 1
                hold = model.complete(chan) and not model.complete(other) and rng.random() < 0.6
                if channel.strobe_at is not None and channel.remaining == channel.strobe_at and not hold:
                    strobes |= 1 << chan
                    if model.complete(chan ^ 1) and not model.burst_open[chan ^ 1] and rng.random() < 0.5:
                        strobes |= 1 << (chan ^ 1)
                        counts["double"] += 1
                if rng.random() < 0.0005 or follow[chan] == 1:
                    strobes |= 1 << chan
                follow[chan] = max(0, follow[chan] - 1)
                channel.remaining -= 1
                if channel.remaining <= 0:
                    channel.in_burst = True
                    channel.next_burst()
            events = model.word(chan, i, q, gate, strobes)
            counts["words"] += 1
            if strobes & (1 << chan) and model.count[chan] == 0 and model.valid[chan] and rng.random() < 0.4:
                follow[chan] = rng.randint(1, 4)
            if strobes:
                last_strobe = cycle
                counts["strobes"] += bin(strobes).count("1")
            for kind, event_chan in events:
                if kind == "solve":
                    solves[event_chan].append(list(model.average[event_chan]))
                else:
                    expect_next |= 1 << event_chan
                    counts["in_burst"] += 1
            spacing = 6 if rng.random() < 0.92 else rng.randint(7, 40)
            if rng.random() < 0.003:
                spacing = rng.randint(100, 400)
            if strobe_next:
                spacing = 6
            next_word = cycle + spacing

        lines.append("%x %x %03x %03x %x %x %x %x %x %x" % (
            valid, chan, i & 0x3ff, q & 0x3ff, gate, strobes, smp_reset, order, shift, expect))

    lines.append("f 0 000 000 0 0 0 0 0 0")
    with open(os.path.join(out_dir, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for chan in (0, 1):
        with open(os.path.join(out_dir, "solve%d.txt" % chan), "w") as handle:
            for average in solves[chan]:
                handle.write(" ".join("%08x%08x" % (i & 0xffffffff, q & 0xffffffff) for i, q in average) + "\n")
    with open(os.path.join(out_dir, "counts.txt"), "w") as handle:
        handle.write("%d %d\n" % (len(solves[0]), len(solves[1])))
    print("pred_order %d seed %d: %d cycles, %d words, %d strobes (%d double, %d in bursts, %d at completion), "
          "%d order changes, %d sample resets, solves %d/%d"
          % (pred_order, seed, cycles, counts["words"], counts["strobes"], counts["double"], counts["in_burst"],
             counts["completing"],
             counts["order_changes"], counts["aborts"], len(solves[0]), len(solves[1])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pred-order", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=600000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    generate(args.pred_order, args.seed, args.cycles, args.out)


if __name__ == "__main__":
    main()
