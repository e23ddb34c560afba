import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"

# Kept apart from chip.py and written in plain integers, sample by sample and
# frame by frame, so that a mistake made in both is unlikely.

SEGMENT = 832
LANES = 10
MU_RESET = 0xDCDB


def rounded(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def pn511():
    state = [0, 1, 0, 0, 0, 0, 0, 0, 0]
    signs = []
    for _ in range(511):
        bit = state[8]
        signs.append(1 if bit else -1)
        feedback = bit ^ state[1] ^ state[2] ^ state[4] ^ state[5] ^ state[7]
        state = [feedback] + state[:8]
    return signs


def pn63():
    state = [1, 0, 0, 1, 1, 1]
    signs = []
    for _ in range(63):
        bit = state[5]
        signs.append(1 if bit else -1)
        state = [bit ^ state[4]] + state[:5]
    return signs


PN = pn511()


# PN511 against the field sync segment's known symbols in the capture window,
# which hold the segment sync at sample 124, the PN511 at 128 and a PN63 at 639
def known_sidelobe(lag):
    known = [0] * 768
    for offset, sign in enumerate([1, -1, -1, 1] + PN + pn63()):
        known[124 + offset] = sign
    return 0 if lag == 128 else sum(PN[j] * known[lag + j] for j in range(511))


SIDELOBE = [known_sidelobe(lag) for lag in range(158)]


def find_sync(x_i, disc):
    count = len(x_i)
    segment_flag = [0] * count
    field_flag = [0] * count
    position = SEGMENT - 1
    confidence = 0
    signs = [1, 1, 1, 1]
    for n in range(count):
        signs = signs[1:] + [1 if x_i[n] >= 0 else 0]
        match = signs == [1, 0, 0, 1]
        position = (position + 1) % SEGMENT
        if disc[n]:
            confidence = 0
        elif confidence == 0:
            if match:
                position = 3
                confidence = 1
        elif position == 3:
            confidence = min(confidence + 1, 7) if match else confidence - 1

        if confidence >= 3 and position == 0:
            segment_flag[n] = 1
        if confidence >= 3 and position == 27:
            errors = sum(1 for j in range(24) if (x_i[n - 23 + j] >= 0) != (PN[j] > 0))
            field_flag[n] = 1 if errors <= 1 else 0
    return segment_flag, field_flag


def estimate_taps(x_i, x_q, end, average):
    window = range(end - 767, end + 1)
    w_i = [x_i[n] for n in window]
    w_q = [x_q[n] for n in window]
    g = []
    for lag in range(256):
        h_i = sum(PN[j] * w_i[lag + j] for j in range(511))
        h_q = sum(PN[j] * w_q[lag + j] for j in range(511))
        g.append((h_i >> 3, h_q >> 3))
    if average is None:
        average = g
    else:
        average = [(e_i + ((g_i - e_i) >> 2), e_q + ((g_q - e_q) >> 2)) for (e_i, e_q), (g_i, g_q) in zip(average, g)]

    taps = 11 * LANES
    peak = max(max(abs(average[157 - k][0]), abs(average[157 - k][1])) for k in range(taps))
    if peak == 0:
        return [0] * taps, [0] * taps, average
    gain = (1 << 21) // peak
    t_i = [max(-31, min(31, rounded(31 * gain * average[157 - k][0] - SIDELOBE[157 - k] * (1 << 17), 21))) for k in range(taps)]
    t_q = [max(-31, min(31, rounded(-31 * gain * average[157 - k][1], 21))) for k in range(taps)]
    t_i = [0 if abs(tap) == 1 else tap for tap in t_i]
    t_q = [0 if abs(tap) == 1 else tap for tap in t_q]
    return t_i, t_q, average


def follow_fields(x_i, x_q, disc, field_flag):
    count = len(x_i)
    taps = 11 * LANES
    banks = [(0, [0] * taps, [0] * taps)]
    windows = []
    aborted = []
    average = None
    fill = 0
    capturing = False
    armed = None
    shadow = None
    ready_at = None
    live = False
    window = None

    for n in range(count):
        # capture count, restarted by a discontinuity, which also aborts
        if disc[n]:
            fill = 0
            if capturing:
                capturing = False
                aborted.append(armed)
        fill = min(fill + 1, 768)

        # the discontinuity ends the window of the last field sync
        if window is not None and window[2] < n <= window[1] and disc[n]:
            windows.append((window[0], n - 1, window[2], False))
            window = None
        if window is not None and n == window[1]:
            windows.append((window[0], window[1], window[2], True))
            window = None

        if field_flag[n]:
            if shadow is not None and n >= ready_at:
                banks.append((n + 1, shadow[0], shadow[1]))
                shadow = None
                live = True
            if not capturing and shadow is None:
                capturing = True
                armed = n
            if live:
                window = (n + 9, n + 519, n)

        # freeze, estimate and load
        if capturing and n == armed + 616:
            capturing = False
            if fill == 768:
                t_i, t_q, average = estimate_taps(x_i, x_q, n, average)
                shadow = (t_i, t_q)
                ready_at = armed + 1250
            fill = 0

    if window is not None:
        windows.append((window[0], window[1], window[2], window[1] < count))
    return banks, windows, aborted


def matched_filter(x_i, x_q, banks):
    count = len(x_i)
    m_i = [0] * count
    m_q = [0] * count
    for index, (start, t_i, t_q) in enumerate(banks):
        end = banks[index + 1][0] if index + 1 < len(banks) else count
        for n in range(start, end):
            s_i = 0
            s_q = 0
            for k in range(min(len(t_i), n + 1)):
                s_i += x_i[n - k] * t_i[k] - x_q[n - k] * t_q[k]
                s_q += x_i[n - k] * t_q[k] + x_q[n - k] * t_i[k]
            m_i[n] = saturate(rounded(s_i, 4), 12)
            m_q[n] = saturate(rounded(s_q, 4), 12)
    return m_i, m_q


def equalize(m_i, m_q, windows, symbols, mu, dd_enable):
    # modes and references
    training = {}
    completed = None
    for first, last, n_fs, done in windows:
        for n in range(first, last + 1):
            training[n] = 5 * PN[n - n_fs - 9]
        if done and completed is None:
            completed = last + 1
    acquiring = set()
    for first, last, n_fs, done in windows:
        acquiring |= set(range(first, last + 1))
        if done:
            break

    def step(n, fields):
        if n in training:
            return fields[0] if n in acquiring else fields[1]
        if dd_enable and completed is not None and n >= completed:
            return fields[1]
        return None

    forward_steps = (mu & 0xF, (mu >> 4) & 0xF)
    feedback_steps = ((mu >> 8) & 0xF, (mu >> 12) & 0xF)

    def past(values, n):
        return values[n] if n >= 0 else 0

    f_i = [0] * 11
    f_q = [0] * 11
    f_i[3] = 4096
    rows = [[0] * 10 for _ in range(11)]
    row_write = None
    decisions = {}
    errors = {}
    yff = {}
    partial = {}
    nearest = {}
    y = [0] * symbols

    def decision(n):
        return decisions.get(n, 0)

    # frame D(n) computes symbol n and closes symbol n - 1
    for n in range(symbols + 1):
        if row_write is not None:
            rows[row_write[0]] = row_write[1]
            row_write = None
        u = n % 11
        read = {}

        if n < symbols:
            total = 0
            for k in range(11):
                total += f_i[k] * past(m_i, n - k) - f_q[k] * past(m_q, n - k)
            yff[n] = saturate(rounded(total, 13), 17)
            total = 0
            for j in range(11):
                row = (u + j) % 11
                read[row] = list(rows[row])
                for t in range(10):
                    k = 10 * row + t + 1
                    if k > 1:
                        total += read[row][t] * decision(n - k)
            partial[n] = total
            nearest[n] = read[0][0]

        if n >= 1:
            closed = n - 1
            z = yff[closed] * 1024 - partial[closed] - nearest[closed] * decision(closed - 1)
            decisions[closed] = max(-7, min(7, 2 * (z >> 16) + 1))
            y[closed] = saturate(z >> 10, 10)
            target = training.get(closed, decisions[closed])
            errors[closed] = saturate((32 * target * 1024 - z) >> 10, 8)

        if n < symbols:
            shift = step(n - 2, forward_steps) if n >= 2 else None
            if shift is not None:
                error = errors[n - 2]
                for k in range(11):
                    f_i[k] = saturate(f_i[k] + rounded(error * past(m_i, n - 2 - k), shift), 16)
                    f_q[k] = saturate(f_q[k] - rounded(error * past(m_q, n - 2 - k), shift), 16)
            shift = step(n - 1, feedback_steps) if n >= 1 else None
            if shift is not None:
                error = errors[n - 1]
                updated = []
                for t in range(10):
                    k = 10 * u + t + 1
                    updated.append(saturate(read[u][t] - rounded(error * decision(n - 1 - k) * 1024, shift), 19))
                row_write = (u, updated)
    return y


def reference(x_i, x_q, discontinuities=(), mu=MU_RESET, dd_enable=True):
    count = len(x_i)
    disc = [False] * count
    disc[0] = True
    for n in discontinuities:
        disc[n] = True

    segment_flag, field_flag = find_sync(x_i, disc)
    banks, windows, aborted = follow_fields(x_i, x_q, disc, field_flag)
    m_i, m_q = matched_filter(x_i, x_q, banks)
    symbols = count - 1
    y = equalize(m_i, m_q, windows, symbols, mu, dd_enable)

    words = []
    for n in range(symbols):
        seg = segment_flag[n - 32] if n >= 32 else 0
        field = field_flag[n - 5] if n >= 5 else 0
        words.append((field << 11) | (seg << 10) | (y[n] & 0x3FF))
    swaps = [start - 1 for start, _, _ in banks[1:]]
    return words, swaps, windows, aborted


def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def samples(folder):
    words = read_hex(folder / "rx.hex")
    return [signed(word >> 10, 10) for word in words], [signed(word, 10) for word in words]


def compare(name, words, expected):
    wrong = [n for n in range(min(len(words), len(expected))) if words[n] != expected[n]]
    if len(words) != len(expected):
        print(f"{name}: {len(words)} outputs computed, {len(expected)} expected")
        return False
    if wrong:
        shown = ", ".join(f"{n}: {words[n]:04x} not {expected[n]:04x}" for n in wrong[:5])
        print(f"{name}: {len(wrong)} of {len(words)} outputs differ ({shown})")
        return False
    return True


def check_case(folder):
    x_i, x_q = samples(folder)
    expected = read_hex(folder / "expect.hex")
    params = read_hex(folder / "params.hex")
    words, swaps, _, _ = reference(x_i, x_q)
    passed = compare(folder.name, words, expected)

    first_swap = swaps[0] + 5 if swaps else 0
    wanted = {0: len(x_i), 1: len(words), 6: first_swap, 7: 0}
    for index, value in wanted.items():
        if len(params) != 8 or params[index] != value:
            print(f"{folder.name}: params.hex word {index} is {params[index] if len(params) == 8 else None}, expected {value}")
            passed = False
    if passed:
        print(f"{folder.name}: {len(words)} outputs match, swaps at {swaps}")
    return passed


# The chip model is only needed to compare a run with discontinuities, which
# no test case holds.
def check_discontinuities(folder, points):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import chip

    x_i, x_q = samples(folder)
    words, swaps, windows, aborted = reference(x_i, x_q, points)
    model = chip.run(x_i, x_q, discontinuities=points)
    name = f"{folder.name} with discontinuities at {points}"
    passed = compare(name, words, [int(word) for word in chip.output_words(model)])
    model_windows = [(first, last, n_fs, done) for first, last, n_fs, done in model.windows]
    model_aborted = [arm[0] for arm in model.arms if arm[1] == "aborted"]
    if swaps != model.swaps or windows != model_windows or aborted != model_aborted:
        print(f"{name}: swaps {swaps}, windows {windows}, aborted {aborted}, "
              f"model {model.swaps}, {model_windows}, {model_aborted}")
        passed = False
    if passed:
        print(f"{name}: {len(words)} outputs match, swaps at {swaps}, windows {windows}, aborted {aborted}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, every case in tests/cases by default")
    parser.add_argument("--disc", default="",
                        help="discontinuity samples, comma separated, compared against model/chip.py")
    options = parser.parse_args()

    names = options.cases or sorted(path.name for path in CASES_DIR.iterdir() if (path / "expect.hex").exists())
    if not names:
        print(f"no cases in {CASES_DIR}")
        return 1
    points = [int(text) for text in options.disc.split(",") if text]

    failed = []
    for name in names:
        folder = CASES_DIR / name
        try:
            passed = check_discontinuities(folder, points) if points else check_case(folder)
        except (OSError, ValueError, IndexError) as error:
            print(f"{name}: {error}")
            passed = False
        if not passed:
            failed.append(name)
    if failed:
        print(f"{len(failed)} of {len(names)} cases fail: {', '.join(failed)}")
        return 1
    print(f"{len(names)} cases match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
