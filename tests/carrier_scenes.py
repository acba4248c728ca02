#!/usr/bin/env python3
import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases


def scene(job):
    order, seed = job
    case = gen_cases.Case("carrier_scenes", order, 0, 0.0, 10.0)
    end = gen_cases.carrier_scene(case, 8, seed)
    case.script.end(end)
    stream_words = case.stream.render(case.script.cursor + 20)
    outcome = gen_cases.simulate(order, stream_words, case.script, 0)
    plans = gen_cases.attach_plans(case, outcome.bursts)

    # the scene must keep clear of the input's limits
    clipped = sum(1 for _, i, q, _, _ in stream_words if max(abs(i), abs(q)) >= 511)
    wrong = []
    for burst in outcome.bursts:
        plan = plans.get(id(burst))
        if plan is not None and plan.check_tx:
            number = 1 + sum(1 for chan, _, _, _ in wrong if chan == burst.chan)
            wrong.append((burst.chan, number, gen_cases.decision_errors(burst, plan), len(burst.symbols)))
    return order, seed, clipped, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--orders", default="8,10,12")
    parser.add_argument("--seeds", type=int, default=96)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    orders = [int(order) for order in arguments.orders.split(",")]
    jobs = [(order, seed) for order in orders for seed in range(1, arguments.seeds + 1)]
    with Pool(arguments.jobs) as pool:
        results = pool.map(scene, jobs)

    for order in orders:
        scenes = bursts = symbols = errors = wrong_scenes = wrong_bursts = clipped = 0
        for result_order, seed, clip, wrong in results:
            if result_order != order:
                continue
            scenes += 1
            clipped += clip
            bursts += len(wrong)
            symbols += sum(count for _, _, _, count in wrong)
            errors += sum(error for _, _, error, _ in wrong)
            bad = [(chan, number, error) for chan, number, error, _ in wrong if error]
            wrong_bursts += len(bad)
            if bad:
                wrong_scenes += 1
                listed = ", ".join(f"channel {chan} burst {number}: {error}" for chan, number, error in bad)
                print(f"PRED_ORDER {order} seed {seed}: {listed}")
            if len(wrong) != 2 * gen_cases.SCENE_BURSTS:
                print(f"PRED_ORDER {order} seed {seed}: {len(wrong)} bursts decided, "
                      f"{2 * gen_cases.SCENE_BURSTS} sent")
        print(f"PRED_ORDER {order}: {wrong_scenes} of {scenes} scenes with a wrong decision, {wrong_bursts} of "
              f"{bursts} bursts, {errors} of {symbols} payload symbols wrong, {clipped} samples at the limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
