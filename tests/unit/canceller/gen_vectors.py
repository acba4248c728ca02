"""Word streams, solves and expected burst buffer traffic for the canceller testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.canceller import Canceller  # noqa: E402

WRITE_DELAY = 10
END_DELAY = 11
# a solve's tap writes and the load behind them are over well inside this many cycles
SETTLE = 150


def build_stream(rng, cycles, pred_order):
    """Inputs of every cycle, before any solve is placed."""
    stream = [dict(valid=0, chan=0, i=0, q=0, gate=0, strobes=0, smp_reset=0, order=None) for _ in range(cycles)]
    in_burst = [False, False]
    remaining = [rng.randint(1, 30), rng.randint(1, 30)]
    next_word = 4
    run_chan = 0
    reset_until = -1
    order = pred_order
    for cycle in range(cycles):
        entry = stream[cycle]
        if cycle % 40000 == 20000 and cycle != next_word:
            order = rng.randint(1, pred_order)
            entry["order"] = order
        if cycle % 17000 == 9000 and cycle < next_word - 1:
            reset_until = cycle + rng.randint(1, 8)
            next_word = max(next_word, reset_until + 2)
        if cycle <= reset_until:
            entry["smp_reset"] = 1
            in_burst = [False, False]
        if cycle != next_word or cycle > cycles - 50:
            continue
        if rng.random() < 0.3:
            run_chan ^= 1
        chan = run_chan
        entry.update(valid=1, chan=chan)
        if rng.random() < 0.15:
            entry["i"], entry["q"] = rng.choice((-512, 511)), rng.choice((-512, 511))
        else:
            entry["i"], entry["q"] = rng.randint(-512, 511), rng.randint(-512, 511)
        remaining[chan] -= 1
        if remaining[chan] <= 0:
            in_burst[chan] = not in_burst[chan]
            if in_burst[chan]:
                remaining[chan] = rng.randint(1, 400) if rng.random() < 0.8 else rng.randint(1, 3)
            else:
                remaining[chan] = rng.randint(1, 300) if rng.random() < 0.7 else rng.randint(1, 3)
        entry["gate"] = int(in_burst[chan])
        if rng.random() < 0.02:
            entry["strobes"] |= 1 << chan
        if rng.random() < 0.005:
            entry["strobes"] |= 1 << (chan ^ 1)
        next_word = cycle + (6 if rng.random() < 0.9 else rng.randint(7, 30))
    return stream


def sensitive_cycles(stream):
    """Cycles at which a commit's timing could change what a channel sees."""
    marks = [[], []]
    open_burst = [False, False]
    for cycle, entry in enumerate(stream):
        if entry["valid"]:
            chan = entry["chan"]
            if entry["gate"] != open_burst[chan]:
                marks[chan].append(cycle)
            open_burst[chan] = bool(entry["gate"])
        if entry["smp_reset"]:
            for chan in (0, 1):
                if open_burst[chan]:
                    marks[chan].append(cycle)
                open_burst[chan] = False
        for chan in (0, 1):
            if entry["valid"] and entry["strobes"] >> chan & 1:
                marks[chan].append(cycle)
    return marks


def clear_of(marks, start, end):
    return not any(start <= cycle <= end for cycle in marks)


def random_taps(rng, pred_order):
    if rng.random() < 0.2:
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(pred_order)]
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(pred_order)]


def generate(pred_order, seed, cycles, out_dir):
    rng = random.Random(seed)
    stream = build_stream(rng, cycles, pred_order)
    marks = sensitive_cycles(stream)

    model = Canceller(pred_order)
    order = pred_order
    expected = [dict(write=0, addr=0, data=0, start=0, end=0, abort=0, stale=0) for _ in range(cycles + END_DELAY + 1)]
    commits = {}
    tap_lines = []
    burst_tap_lines = []
    counts = dict(samples=0, bursts=0, ends=0, aborts=0, stale=0, solves=0, repeats=0)
    lines = []
    previous_reset = 0
    solves = {}
    last_solve = -SETTLE
    for cycle, entry in enumerate(stream):
        # solves are placed where no burst edge, strobe or sample reset of the
        # channel falls while the taps travel, and the other channel holds no
        # taps back
        if (cycle - last_solve >= SETTLE and 100 <= cycle < cycles - 3 * SETTLE and rng.random() < 0.004):
            chan = rng.randint(0, 1)
            if clear_of(marks[chan], cycle, cycle + 2 * SETTLE) and model.pending[chan ^ 1] is None:
                solves[cycle] = chan
                last_solve = cycle
                if rng.random() < 0.15:
                    # a second solve of the channel lands while the first is still being loaded
                    solves[cycle + pred_order + 3] = chan
                    last_solve = cycle + pred_order + 3
        command = 0
        if cycle in solves:
            chan = solves[cycle]
            taps = random_taps(rng, pred_order)
            tap_lines.append(" ".join("%04x%04x" % (i & 0xffff, q & 0xffff) for i, q in taps))
            commits.setdefault(cycle + SETTLE + (pred_order + 3 if cycle + pred_order + 3 in solves else 0), []).append((chan, taps))
            command = chan + 1
            counts["solves"] += 1
        for chan, taps in commits.pop(cycle, []):
            model.solve_done(chan, taps)
        if entry["order"] is not None:
            order = entry["order"]
            model.set_order(order)
        if entry["smp_reset"] and not previous_reset:
            for chan in model.sample_reset():
                expected[cycle + END_DELAY]["end"] |= 1 << chan
                expected[cycle + END_DELAY]["abort"] |= 1 << chan
                counts["aborts"] += 1
        previous_reset = entry["smp_reset"]
        if entry["valid"]:
            chan = entry["chan"]
            result = model.word(chan, entry["i"], entry["q"], entry["gate"], entry["strobes"])
            if result["sample"] is not None:
                slot = expected[cycle + WRITE_DELAY]
                slot["write"] = 1 << chan
                slot["addr"] = result["address"]
                slot["data"] = (result["sample"][0] & 0xffff) << 16 | (result["sample"][1] & 0xffff)
                counts["samples"] += 1
                if result["burst_start"]:
                    slot["start"] = 1 << chan
                    counts["bursts"] += 1
                    burst_tap_lines.append(" ".join(
                        "%04x%04x" % (i & 0xffff, q & 0xffff) if lag < model.order else "00000000"
                        for lag, (i, q) in enumerate(model.taps[chan])))
                    if result["stale"]:
                        expected[cycle + 1]["stale"] |= 1 << chan
                        counts["stale"] += 1
            if result["burst_end"]:
                expected[cycle + END_DELAY]["end"] |= 1 << chan
                counts["ends"] += 1
        out = expected[cycle]
        lines.append("%x %x %03x %03x %x %x %x %x %x  %x %03x %08x %x %x %x %x" % (
            entry["valid"], entry["chan"], entry["i"] & 0x3ff, entry["q"] & 0x3ff, entry["gate"], entry["strobes"],
            entry["smp_reset"], order, command,
            out["write"], out["addr"], out["data"], out["start"], out["end"], out["abort"], out["stale"]))
    lines.append("f 0 000 000 0 0 0 0 0  0 000 00000000 0 0 0 0")
    counts["repeats"] = sum(1 for cycle in solves if cycle - pred_order - 3 in solves)

    with open(os.path.join(out_dir, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(out_dir, "taps.txt"), "w") as handle:
        handle.write("\n".join(tap_lines) + "\n")
    with open(os.path.join(out_dir, "burst_taps.txt"), "w") as handle:
        handle.write("\n".join(burst_tap_lines) + "\n")
    print("pred_order %d seed %d: %d cycles, %d burst samples in %d bursts, %d ends, %d aborts, "
          "%d stale starts, %d solves (%d while loading)"
          % (pred_order, seed, cycles, counts["samples"], counts["bursts"], counts["ends"], counts["aborts"],
             counts["stale"], counts["solves"], counts["repeats"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pred-order", type=int, default=10)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=300000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    generate(args.pred_order, args.seed, args.cycles, args.out)


if __name__ == "__main__":
    main()
