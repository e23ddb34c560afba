"""Slicer error of the segments around each tap swap, split by its source (python3 model/swap_isi.py).

For each swap after the first, the output segment before the swap and the
field sync segment after it are fitted by least squares as a linear function
of the symbols sent: those within 6 of the moving pre-echo's position, and
every other symbol from 40 behind to 120 ahead of the one carried. The error (y - 32 a, with a the symbol carried) is then split into
the moving pre-echo's ISI, the other ISI and the rest (noise and whatever the
fit leaves), each averaged over the swaps of every run. The slicer error P of
mse_step_db is printed beside it. The channels are those of the conditions
under which the specification promises the limit.
"""

import argparse
import os
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# one BLAS thread a process, so that --jobs is the whole load
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import chip  # noqa: E402
from generate import echo  # noqa: E402

LEADING = 2
FIXED = range(-40, 121)
NEAR_MOVING = range(-6, 7)


def noise_snr(units):
    """SNR in dB for Gaussian noise of the given standard deviation in soft units."""
    return 10 * np.log10(21 * 32 * 32 / units ** 2)


# amplitude, degrees, first early delay, segments a field, fields, SNR, other paths
CHANNELS = {
    "0.1 real from 10, 3 segments, noise 3": (0.1, 0, 10, 3, 25, noise_snr(3), {}),
    "0.05 real from 20, 4 segments, noise 2": (0.05, 0, 20, 4, 21, noise_snr(2), {}),
    "0.08 at -90 deg from 24, 3 segments, 30 dB": (0.08, -90, 24, 3, 25, 30.0, {}),
    "0.1 real from 12 beside 0.2 at 2, 4 segments, noise 3": (0.1, 0, 12, 4, 21, noise_snr(3), {2: 0.2}),
}


def measure(job):
    name, seed = job
    amplitude, degrees, early, spacing, fields, snr, near = CHANNELS[name]
    rng = np.random.default_rng(1000 + seed)
    symbols, field_starts = channel.symbol_stream(rng, LEADING, fields, spacing)
    x_i, x_q = channel.transmit(rng, symbols, {0: 1.0, **near}, (echo(amplitude, degrees), early), field_starts, snr)
    result = chip.run(x_i, x_q)

    count = len(result.y)
    carried = np.zeros(count + 256, dtype=np.int64)
    carried[chip.MAIN_DELAY:chip.MAIN_DELAY + len(symbols)] = symbols[:count + 256 - chip.MAIN_DELAY]
    error = result.y - 32 * carried[:count]
    # position of the moving pre-echo seen by the symbol carried at each output
    sample = np.arange(count) - chip.MAIN_DELAY
    moved = np.searchsorted(np.asarray(field_starts), sample, side="right")
    position = early + moved

    segments = chip.output_segments(result.out_seg)
    previous = {end: start for start, end in segments}

    def split(start, end):
        index = np.arange(start, end)
        # the pre-echo moves only at a field sync segment's first symbol, so
        # it stands still within each segment measured here
        assert np.all(position[index] == position[start])
        here = position[start]
        moving = [carried[np.clip(index + here + offset, 0, count - 1)] for offset in NEAR_MOVING]
        fixed = [carried[np.clip(index + offset, 0, count - 1)] for offset in FIXED
                 if offset - here not in NEAR_MOVING]
        columns = np.array(moving + fixed, dtype=float).T
        weights = np.linalg.lstsq(columns, error[index], rcond=None)[0]
        part_moving = columns[:, :len(moving)] @ weights[:len(moving)]
        part_fixed = columns[:, len(moving):] @ weights[len(moving):]
        rest = error[index] - part_moving - part_fixed
        return np.array([np.mean(part_moving ** 2), np.mean(part_fixed ** 2), np.mean(rest ** 2)])

    found = []
    for after, p_before, p_after, step in chip.mse_steps(result.y, result.out_seg, result.out_field, result.swaps[1:]):
        before = previous[after]
        found.append((step, p_before, p_after, split(before, after), split(after, after + chip.SEGMENT)))
    return name, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4, help="noise draws a channel, 4 by default")
    parser.add_argument("--jobs", type=int, default=4, help="processes, 4 by default")
    options = parser.parse_args()

    jobs = [(name, seed) for name in CHANNELS for seed in range(options.seeds)]
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(measure, jobs))

    print(f"{'channel':56s} {'worst':>24s} {'over':>7s} {'P':>13s} {'pre-echo ISI':>13s} {'other ISI':>13s} {'rest':>13s}")
    for name in CHANNELS:
        runs = [found for job_name, found in results if job_name == name]
        swaps = [swap for found in runs for swap in found]
        worst = " ".join(f"{max(swap[0] for swap in found):.2f}" for found in runs)
        over = sum(swap[0] > 1.0 for swap in swaps)
        p_before = np.mean([swap[1] for swap in swaps])
        p_after = np.mean([swap[2] for swap in swaps])
        before = np.mean([swap[3] for swap in swaps], axis=0)
        after = np.mean([swap[4] for swap in swaps], axis=0)
        parts = " ".join(f"{b:5.0f} ->{a:5.0f}" for b, a in zip(before, after))
        print(f"{name:56s} {worst:>24s} {over:3d}/{len(swaps):3d} {p_before:5.0f} ->{p_after:5.0f} {parts}")
    print("worst: worst swap of each run in dB; over: swaps over 1.0 dB; the rest in soft units squared, "
          "segment before the swap -> field sync segment after it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
