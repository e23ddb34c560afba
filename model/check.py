import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel
import chip
import generate

failures = []


def expect(condition, text):
    print(("ok      " if condition else "FAILED  ") + text)
    if not condition:
        failures.append(text)


def arm_of(result, n_fs):
    return next(arm[1:] for arm in result.arms if arm[0] == n_fs)


def trains(result, first, last):
    return np.any(result.mode[first:last + 1] == chip.TRAIN)


symbols, field_starts, x_i, x_q = generate.build("workload")
plain = chip.run(x_i, x_q)
armed = plain.swaps[0]
following = plain.fields[plain.fields.index(armed) + 1]
first = armed + chip.TRAIN_START
last = armed + chip.TRAIN_END
trained = following + chip.TRAIN_END + 1
expect(plain.disc[0] and np.count_nonzero(plain.disc) == 1, "sample 0 alone carries the discontinuity flag")
expect(plain.mode[first] == chip.TRAIN and plain.mode[last + 1] == chip.DECISION,
       f"without a discontinuity the window {first}-{last} trains and decision mode follows")

# Search takes the first pattern match, which in data is usually false, so a
# second discontinuity is put just ahead of a segment sync to get lock back
# before the next field sync.
relock = armed - chip.FIELD_SYNC_COUNT + chip.SEGMENT - 1

# cut inside the first training window and the capture armed with it
cut = first + 200
result = chip.run(x_i, x_q, discontinuities=[cut, relock])
expect(following in result.fields and following in plain.swaps, f"the field sync at {following} is found again")

# segment sync
expect(plain.confidence[cut] >= 3 and result.confidence[cut] == 0, f"q is cleared at sample {cut}")
expect(not result.seg_flag[cut:relock].any(), "no segment flag until lock returns")

# capture
expect(arm_of(plain, armed)[0] == "loaded" and arm_of(result, armed) == ("aborted", cut),
       f"the capture armed at {armed} is aborted at {cut}")
expect(all(estimate.n_fs != armed for estimate in result.estimates), f"no estimate is made from the field sync at {armed}")
expect(following not in result.swaps, f"no bank swap at {following}, because no shadow was loaded")
expect(cut in result.restarts and armed + chip.CAPTURE_AFTER + 1 not in result.restarts,
       f"the fill count restarts at {cut} and capture is not frozen after {armed + chip.CAPTURE_AFTER}")
expect(arm_of(result, following)[0] == "loaded", f"capture runs on, so the field sync at {following} loads a bank")

# training
expect(np.all(result.mode[first:cut] == chip.TRAIN), f"symbols {first} to {cut - 1} train")
expect(not trains(result, cut, last), f"symbols {cut} to {last} do not train")
expect(not np.any(result.mode[:trained] == chip.DECISION) and result.mode[trained] == chip.DECISION,
       f"the cut window does not count as completed, so decision mode waits until {trained}")

# cut between the field sync and the opening of its window
for early in (armed + 1, armed + chip.TRAIN_START - 1):
    result = chip.run(x_i, x_q, discontinuities=[early, relock])
    expect(result.windows[0][:2] == (first, early - 1) and not trains(result, first, last),
           f"a discontinuity at {early} ends the window of {armed} before it opens")
    expect(arm_of(result, armed) == ("aborted", early), f"and aborts the capture armed at {armed}")
    expect(not np.any(result.mode[:trained] == chip.DECISION) and result.mode[trained] == chip.DECISION,
           f"and decision mode waits until {trained}")

# a discontinuity after the window leaves it completed
late = last + 1
result = chip.run(x_i, x_q, discontinuities=[late, relock])
expect(np.all(result.mode[first:late] == chip.TRAIN) and result.mode[late] == chip.DECISION,
       f"a discontinuity at {late} leaves the window {first}-{last} completed")

# step sizes
expect(np.all(plain.step[first:last + 1] == chip.ACQUISITION), f"the first window {first}-{last} uses the acquisition steps")
expect(np.all(plain.step[last + 1:] == chip.TRACKING), "every later training window and decision mode use the tracking steps")
result = chip.run(x_i, x_q, discontinuities=[cut, relock])
second = next(window for window in result.windows if window[2] == following)
expect(np.all(result.step[first:cut] == chip.ACQUISITION)
       and np.all(result.step[second[0]:second[1] + 1] == chip.ACQUISITION)
       and np.all(result.step[second[1] + 1:] != chip.ACQUISITION),
       f"a cut first window and the window of {following} take the acquisition steps, and nothing after it does")

# Only the acquisition fields of MU differ between these runs, so their
# outputs differ exactly when a window that uses them has trained.
other_mu = (chip.MU_RESET & 0xF0F0) | 0x0909
changed = chip.run(x_i, x_q, mu=other_mu)
differ = np.flatnonzero(changed.y != plain.y)
expect(len(differ) > 0 and differ[0] > first, f"MU {other_mu:04X} changes the output from {differ[0] if len(differ) else None} on")
early = armed + 5
unused = [chip.run(x_i, x_q, discontinuities=[early, relock], mu=mu).y for mu in (chip.MU_RESET, other_mu)]
expect(not np.array_equal(unused[0], unused[1]),
       f"with the first window cut at {early} the acquisition fields of MU still change the output")

# known sidelobes
# A field sync segment with zeros ahead of it and no noise leaves only the main
# path in the estimate, so the in-phase taps off the cursor come out near zero
# before rounding.
rng = np.random.default_rng(5)
start = chip.CAPTURE_BEFORE - chip.FIELD_SYNC_COUNT
for field in (0, 1):
    clean = np.zeros(chip.CAPTURE, dtype=np.int64)
    clean[start:] = 32 * np.array(channel.field_sync_segment(rng, field))[:chip.CAPTURE - start]
    estimate = chip.average(None, *chip.correlate(clean, np.zeros_like(clean), chip.CAPTURE_BEFORE))
    scaled_i = chip.scaled_taps(estimate, 10)[0]
    cursor = chip.WINDOW_END_LAG - chip.CURSOR_LAG
    largest = np.max(np.abs(np.delete(scaled_i, cursor))) / 2 ** 21
    expect(largest < 0.125 and chip.rounded(scaled_i[cursor], 21) == 31,
           f"a clean main path in field {field} leaves in-phase taps of {largest:.3f} tap step at most off the cursor")

# a sample that would match in search
match = 3
reset_match = chip.run(x_i, x_q, discontinuities=[match])
expect(plain.confidence[match] == 1 and reset_match.confidence[match] == 0,
       f"sample {match} matches the pattern but is not matched in search")

if failures:
    raise SystemExit(f"{len(failures)} of the discontinuity, step and sidelobe rules failed")
print("every discontinuity, step and sidelobe rule holds")
