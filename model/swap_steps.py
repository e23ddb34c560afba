"""Slicer error step at every tap swap over the verification channels (python3 model/swap_steps.py)."""

import argparse
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel
import chip
from generate import NEAR, echo

LIMIT_DB = 1.0
LEADING = 2
FIELDS = {3: 24, 4: 23}
MIN_SWAPS = 20
SNR_DB = (30.0, 33.0, 36.0)

# moving pre-echoes: amplitude, degrees, first early delay, segments a field
MOVING = [(amplitude, degrees, early, spacing)
          for amplitude in (0.05, 0.1) for degrees in (0, 90, -90)
          for early, spacing in ((10, 3), (24, 4), (40, 3))]

# the same over the near echoes of the workload and bubbles cases
NEAR_BUBBLES = {1: echo(0.3, 90)}
WITH_NEAR = [
    (0.08, -90, 24, 3, "workload", NEAR), (0.1, 0, 10, 4, "workload", NEAR), (0.05, 90, 30, 3, "workload", NEAR),
    (0.05, 90, 40, 3, "bubbles", NEAR_BUBBLES), (0.1, -90, 24, 4, "bubbles", NEAR_BUBBLES),
    (0.08, 0, 15, 3, "bubbles", NEAR_BUBBLES),
]


def channels():
    """(name, paths, moving echo or None, segments a field) of every channel."""
    found = []
    for amplitude, degrees, early, spacing in MOVING:
        name = f"{amplitude} at {degrees} deg from {early}, {spacing} segments"
        found.append((name, {0: 1.0}, (amplitude, degrees, early), spacing))
    for amplitude, degrees, early, spacing, case, near in WITH_NEAR:
        name = f"{amplitude} at {degrees} deg from {early}, {spacing} segments, {case} near echoes"
        found.append((name, {0: 1.0, **near}, (amplitude, degrees, early), spacing))
    for spacing in (3, 4):
        found.append((f"no echo, {spacing} segments", {0: 1.0}, None, spacing))
    return found


def measure(job):
    """Steps of every swap after the first, each with the taps it changed."""
    seed, name, paths, moving, spacing, snr = job
    rng = np.random.default_rng(seed)
    symbols, field_starts = channel.symbol_stream(rng, LEADING, FIELDS[spacing], spacing)
    pre_echo = None if moving is None else (echo(moving[0], moving[1]), moving[2])
    x_i, x_q = channel.transmit(rng, symbols, paths, pre_echo, field_starts, snr)
    result = chip.run(x_i, x_q)

    changed = {}
    for index in range(1, len(result.banks)):
        start, (t_i, t_q) = result.banks[index]
        old_i, old_q = result.banks[index - 1][1]
        changed[start - 1 + chip.FIELD_FLAG_DELAY] = int(np.count_nonzero(t_i != old_i) + np.count_nonzero(t_q != old_q))
    steps = chip.mse_steps(result.y, result.out_seg, result.out_field, result.swaps[1:])
    return [(float(step[3]), changed[step[0]]) for step in steps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4, help="processes, 4 by default")
    options = parser.parse_args()

    jobs = []
    for name, paths, moving, spacing in channels():
        for snr in SNR_DB:
            jobs.append((len(jobs) + 1, name, paths, moving, spacing, snr))
    started = time.time()
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(measure, jobs))

    print(f"{'channel':58s} {'SNR':>4s} {'swaps':>5s} {'worst dB':>8s} {'at swap':>7s} {'taps changed':>12s}")
    short = []
    worst = (-np.inf, None, 0)
    for job, steps in zip(jobs, results):
        values = [step for step, _ in steps]
        if len(steps) < MIN_SWAPS:
            short.append(f"{job[1]} at {job[5]:.0f} dB")
        if not steps:
            print(f"{job[1]:58s} {job[5]:4.0f} {0:5d}")
            continue
        at = int(np.argmax(values))
        print(f"{job[1]:58s} {job[5]:4.0f} {len(steps):5d} {values[at]:8.2f} {at + 1:7d} {sum(count for _, count in steps):12d}")
        if values[at] > worst[0]:
            worst = (values[at], job, at + 1)

    every = [step for steps in results for step in steps]
    for label, chosen in (("with a tap change", [step for step, count in every if count]),
                          ("without a tap change", [step for step, count in every if not count])):
        if chosen:
            over = sum(step > LIMIT_DB for step in chosen)
            print(f"swaps {label}: {len(chosen)}, mean {np.mean(chosen):.2f} dB, worst {max(chosen):.2f} dB, "
                  f"{over} over {LIMIT_DB} dB")
    print(f"{len(jobs)} runs, {len(every)} swaps, {time.time() - started:.0f} s")

    failed = False
    if short:
        print(f"fewer than {MIN_SWAPS} swaps after the first: {', '.join(short)}")
        failed = True
    if worst[1] is None:
        print("no swap measured")
        return 1
    print(f"worst swap {worst[0]:.2f} dB ({worst[1][1]}, {worst[1][5]:.0f} dB, swap {worst[2]}), "
          f"against the specification's {LIMIT_DB} dB")
    print(f"FIGURE swap_step_db {worst[0]:.2f}")
    if worst[0] > LIMIT_DB:
        print(f"{sum(step > LIMIT_DB for step, _ in every)} of {len(every)} swaps exceed the limit")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
