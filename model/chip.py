"""Bit-exact symbol-level model of Savaii-EQ.

Every value of the chip is an integer here. Arrays are int64, which holds every
sum of the datapath with margin.
"""

from types import SimpleNamespace

import numpy as np

from pn511 import PN511_SIGNS, PN63_SIGNS

SEGMENT = 832
SYNC_SIGNS = (1, 0, 0, 1)
FIELD_PREFIX = 24
FIELD_SYNC_COUNT = 27

CAPTURE = 768
CAPTURE_BEFORE = 151
CAPTURE_AFTER = 616
LAGS = 256
PN_LENGTH = 511
CURSOR_LAG = 128
WINDOW_END_LAG = 157
SIDELOBE_SHIFT = 17

# The end of a load and the restart of capture depend on core cycles, which
# are not kept here. Both are settled by 1,664 symbols after the field sync
# that armed a load, so a stream with a closer field sync is refused.
ARMING_SPACING = 1664

TRAIN_START = 9
TRAIN_END = 519
MAIN_DELAY = 32
FIELD_FLAG_DELAY = 5

FF_TAPS = 11
FF_CURSOR = 3
FB_TAPS = 110
FB_ROWS = 11
FB_ROW_TAPS = 10

MU_RESET = 0xDCDB

IDLE = 0
TRAIN = 1
DECISION = 2

ACQUISITION = 0
TRACKING = 1


class Ambiguous(ValueError):
    pass


def rounded(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# np.clip costs several microseconds on a scalar, which the symbol loop
# cannot afford, so scalars take min and max
def saturate(value, width):
    high = (1 << (width - 1)) - 1
    if np.ndim(value) == 0:
        return max(-high - 1, min(high, value))
    return np.minimum(np.maximum(value, -high - 1), high)


def slice_level(z):
    return max(-7, min(7, 2 * (z >> 16) + 1))


def mu_fields(mu):
    return {
        ACQUISITION: (mu & 0xF, (mu >> 8) & 0xF),
        TRACKING: ((mu >> 4) & 0xF, (mu >> 12) & 0xF),
    }


def detect_sync(x_i, disc):
    count = len(x_i)
    seg_flag = np.zeros(count, dtype=bool)
    fs_flag = np.zeros(count, dtype=bool)
    counter = np.zeros(count, dtype=np.int64)
    confidence = np.zeros(count, dtype=np.int64)
    positive = (np.asarray(x_i) >= 0).astype(int)
    prefix = np.array([1 if sign > 0 else 0 for sign in PN511_SIGNS[:FIELD_PREFIX]])

    c = SEGMENT - 1
    q = 0
    history = (1, 1, 1, 1)
    for n in range(count):
        history = history[1:] + (int(positive[n]),)
        match = history == SYNC_SIGNS
        c = (c + 1) % SEGMENT

        if disc[n]:
            q = 0
        elif q == 0:
            if match:
                c = 3
                q = 1
        elif c == 3:
            q = min(q + 1, 7) if match else q - 1

        locked = q >= 3
        counter[n] = c
        confidence[n] = q
        seg_flag[n] = locked and c == 0
        if locked and c == FIELD_SYNC_COUNT:
            signs = positive[n - FIELD_PREFIX + 1:n + 1]
            fs_flag[n] = np.count_nonzero(signs != prefix) <= 1
    return seg_flag, fs_flag, counter, confidence


def correlate(x_i, x_q, n_fs):
    start = n_fs - CAPTURE_BEFORE
    window_i = x_i[start:start + CAPTURE]
    window_q = x_q[start:start + CAPTURE]
    pn = np.array(PN511_SIGNS, dtype=np.int64)
    h_i = np.array([pn @ window_i[lag:lag + PN_LENGTH] for lag in range(LAGS)], dtype=np.int64)
    h_q = np.array([pn @ window_q[lag:lag + PN_LENGTH] for lag in range(LAGS)], dtype=np.int64)
    return h_i, h_q


def average(estimate, h_i, h_q):
    g_i = h_i >> 3
    g_q = h_q >> 3
    if estimate is None:
        return g_i, g_q
    e_i, e_q = estimate
    return e_i + ((g_i - e_i) >> 2), e_q + ((g_q - e_q) >> 2)


def known_sidelobes():
    """Correlation of the PN511 with the symbols that every field sync segment
    puts into the capture window (segment sync, PN511, first PN63), as signs,
    for lags 0 to WINDOW_END_LAG, with the cursor lag set to zero."""
    known = np.zeros(CAPTURE, dtype=np.int64)
    start = CAPTURE_BEFORE - FIELD_SYNC_COUNT
    content = [1, -1, -1, 1] + PN511_SIGNS + PN63_SIGNS
    known[start:start + len(content)] = content
    pn = np.array(PN511_SIGNS, dtype=np.int64)
    table = np.array([pn @ known[lag:lag + PN_LENGTH] for lag in range(WINDOW_END_LAG + 1)], dtype=np.int64)
    table[CURSOR_LAG] = 0
    return table


SIDELOBES = known_sidelobes()


def scaled_taps(estimate, lanes):
    """Taps before rounding, in units of 2**-21 tap step, as (a_i, a_q), or
    None for an all-zero window."""
    e_i, e_q = estimate
    lags = WINDOW_END_LAG - np.arange(11 * lanes)
    window_i = e_i[lags]
    window_q = e_q[lags]
    peak = int(max(np.max(np.abs(window_i)), np.max(np.abs(window_q))))
    if peak == 0:
        return None
    gain = (1 << 21) // peak

    # Each known sidelobe of the main path is taken off the in-phase taps at
    # 1/16 tap step a unit (31/511 within 3%). This is exact while the cursor
    # lag holds the peak, and keeps the sidelobe at lag 65 off the coring edge.
    a_i = 31 * gain * window_i - (SIDELOBES[lags] << SIDELOBE_SHIFT)
    a_q = -31 * gain * window_q
    return a_i, a_q


def filter_taps(estimate, lanes):
    scaled = scaled_taps(estimate, lanes)
    if scaled is None:
        return np.zeros(11 * lanes, dtype=np.int64), np.zeros(11 * lanes, dtype=np.int64)
    t_i = np.clip(rounded(scaled[0], 21), -31, 31)
    t_q = np.clip(rounded(scaled[1], 21), -31, 31)

    # coring: the estimate's floor rounds to +-1
    t_i[np.abs(t_i) == 1] = 0
    t_q[np.abs(t_q) == 1] = 0
    return t_i, t_q


def matched_filter(x_i, x_q, t_i, t_q):
    count = len(x_i)
    s_i = np.convolve(x_i, t_i)[:count] - np.convolve(x_q, t_q)[:count]
    s_q = np.convolve(x_q, t_i)[:count] + np.convolve(x_i, t_q)[:count]
    return saturate(rounded(s_i, 4), 12), saturate(rounded(s_q, 4), 12)


def plan_fields(x_i, x_q, fields, disc, lanes):
    """Estimates, bank swaps and training windows, field sync by field sync."""
    count = len(x_i)
    taps = 11 * lanes
    zero_bank = (np.zeros(taps, dtype=np.int64), np.zeros(taps, dtype=np.int64))
    disc_points = [int(n) for n in np.flatnonzero(disc)]
    plan = SimpleNamespace(banks=[(0, zero_bank)], swaps=[], arms=[], estimates=[], windows=[],
                           restarts=list(disc_points))
    estimate = None
    pending = None
    loading_from = None
    live_valid = False

    for n_fs in fields:
        if loading_from is not None and n_fs - loading_from < ARMING_SPACING:
            raise Ambiguous(f"field sync at {n_fs} comes {n_fs - loading_from} symbols after the one that armed a load at {loading_from}")

        # swap
        if pending is not None and pending[1] is not None:
            plan.banks.append((n_fs + 1, pending[1]))
            plan.swaps.append(n_fs)
            live_valid = True
            pending = None

        # arm, capture and estimate
        if pending is None:
            freeze = n_fs + CAPTURE_AFTER
            cuts = [point for point in disc_points if n_fs < point <= freeze]
            restart = max(point for point in plan.restarts if point <= freeze)
            fill = min(freeze - restart + 1, CAPTURE)

            # Capture is not frozen by an abort. It keeps writing, and the
            # fill count runs on from the discontinuity that cut the estimate.
            if cuts:
                plan.arms.append((n_fs, "aborted", cuts[0]))
            elif freeze >= count:
                plan.arms.append((n_fs, "unfinished", freeze))
                pending = (n_fs, None)
            elif fill < CAPTURE:
                plan.arms.append((n_fs, "abandoned", freeze))
                plan.restarts.append(freeze + 1)
            else:
                h_i, h_q = correlate(x_i, x_q, n_fs)
                estimate = average(estimate, h_i, h_q)
                bank = filter_taps(estimate, lanes)
                plan.estimates.append(SimpleNamespace(n_fs=n_fs, h_i=h_i, h_q=h_q, e_i=estimate[0], e_q=estimate[1], bank=bank))
                plan.arms.append((n_fs, "loaded", freeze))
                pending = (n_fs, bank)
                loading_from = n_fs
                plan.restarts.append(freeze + 1)
            plan.restarts.sort()

        # training window, cut by a discontinuity even before it opens
        if live_valid:
            first = n_fs + TRAIN_START
            last = n_fs + TRAIN_END
            for point in disc_points:
                if n_fs < point <= last:
                    last = point - 1
                    break
            plan.windows.append((first, last, n_fs, last == n_fs + TRAIN_END))
    return plan


def symbol_modes(plan, symbols, dd_enable):
    mode = np.full(symbols, IDLE, dtype=np.int64)
    reference = np.zeros(symbols, dtype=np.int64)
    trained_from = None
    for first, last, n_fs, complete in plan.windows:
        for n in range(first, min(last + 1, symbols)):
            mode[n] = TRAIN
            reference[n] = 5 * PN511_SIGNS[n - n_fs - TRAIN_START]
        if complete and trained_from is None:
            trained_from = last + 1
    if dd_enable and trained_from is not None:
        later = np.arange(symbols) >= trained_from
        mode[later & (mode != TRAIN)] = DECISION

    # acquisition steps until a training window has completed
    step = np.full(symbols, TRACKING, dtype=np.int64)
    for first, last, _, complete in plan.windows:
        step[first:last + 1] = ACQUISITION
        if complete:
            break
    step[mode == IDLE] = -1
    return mode, reference, step


def discontinuity_flags(count, points=()):
    flags = np.zeros(count, dtype=bool)
    flags[0] = True
    flags[[int(n) for n in points]] = True
    return flags


def run(x_i, x_q, discontinuities=(), lanes=10, mu=MU_RESET, dd_enable=True, snapshots=()):
    """Every value of the chip for the samples given.

    discontinuities lists the samples that the chip sees with the discontinuity
    flag. Sample 0 always carries it, because it is the first sample written
    into the RX FIFO after reset.
    """
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    count = len(x_i)
    symbols = count - 1
    disc = discontinuity_flags(count, discontinuities)

    seg_flag, fs_flag, counter, confidence = detect_sync(x_i, disc)
    fields = [int(n) for n in np.flatnonzero(fs_flag)]
    plan = plan_fields(x_i, x_q, fields, disc, lanes)

    # matched filter, one pass per live bank
    m_i = np.zeros(count, dtype=np.int64)
    m_q = np.zeros(count, dtype=np.int64)
    bank_index = np.zeros(count, dtype=np.int64)
    for index, (start, (t_i, t_q)) in enumerate(plan.banks):
        end = plan.banks[index + 1][0] if index + 1 < len(plan.banks) else count
        part_i, part_q = matched_filter(x_i, x_q, t_i, t_q)
        m_i[start:end] = part_i[start:end]
        m_q[start:end] = part_q[start:end]
        bank_index[start:end] = index

    mode, reference, step = symbol_modes(plan, symbols, dd_enable)
    shifts = mu_fields(mu)

    # equalizer state
    f_i = np.zeros(FF_TAPS, dtype=np.int64)
    f_q = np.zeros(FF_TAPS, dtype=np.int64)
    f_i[FF_CURSOR] = 4096
    b = np.zeros(FB_TAPS + 1, dtype=np.int64)
    pad = FB_TAPS + FF_TAPS + 2
    m_i_history = np.concatenate([np.zeros(pad, dtype=np.int64), m_i])
    m_q_history = np.concatenate([np.zeros(pad, dtype=np.int64), m_q])
    d_history = np.zeros(pad + symbols, dtype=np.int64)

    yff = np.zeros(symbols, dtype=np.int64)
    partial = np.zeros(symbols, dtype=np.int64)
    nearest = np.zeros(symbols, dtype=np.int64)
    z = np.zeros(symbols, dtype=np.int64)
    d = np.zeros(symbols, dtype=np.int64)
    y = np.zeros(symbols, dtype=np.int64)
    e = np.zeros(symbols, dtype=np.int64)
    taken = {}
    wanted = set(int(n) for n in snapshots)
    row_taps = np.arange(1, FB_ROW_TAPS + 1)

    for n in range(symbols):
        now = pad + n
        if n in wanted:
            bank = plan.banks[bank_index[n]][1]
            taken[n] = SimpleNamespace(f_i=f_i.copy(), f_q=f_q.copy(), b=b[1:].copy(), t_i=bank[0], t_q=bank[1])

        # feedforward, then its update with e[n-2]
        yff[n] = saturate(rounded(f_i @ m_i_history[now - FF_TAPS + 1:now + 1][::-1]
                                  - f_q @ m_q_history[now - FF_TAPS + 1:now + 1][::-1], 13), 17)
        if n >= 2 and mode[n - 2] != IDLE:
            shift = shifts[step[n - 2]][0]
            f_i = saturate(f_i + rounded(e[n - 2] * m_i_history[now - FF_TAPS - 1:now - 1][::-1], shift), 16)
            f_q = saturate(f_q - rounded(e[n - 2] * m_q_history[now - FF_TAPS - 1:now - 1][::-1], shift), 16)

        # partial sum leaves out the nearest tap
        partial[n] = b[2:] @ d_history[now - FB_TAPS:now - 1][::-1]
        nearest[n] = b[1]

        # close and slicer
        z[n] = yff[n] * 1024 - partial[n] - nearest[n] * d_history[now - 1]
        d[n] = slice_level(z[n])
        d_history[now] = d[n]
        y[n] = saturate(z[n] >> 10, 10)
        target = reference[n] if mode[n] == TRAIN else d[n]
        e[n] = saturate((32 * target * 1024 - z[n]) >> 10, 8)

        # feedback row n mod 11 with e[n-1], seen from symbol n+1
        if n >= 1 and mode[n - 1] != IDLE:
            shift = shifts[step[n - 1]][1]
            first = FB_ROW_TAPS * (n % FB_ROWS) + 1
            ks = first + row_taps - 1
            past = d_history[now - first - FB_ROW_TAPS:now - first][::-1]
            b[ks] = saturate(b[ks] - rounded(e[n - 1] * past * 1024, shift), 19)

    # output flags follow the main path through both cursors
    out_seg = np.zeros(symbols, dtype=bool)
    out_field = np.zeros(symbols, dtype=bool)
    out_seg[MAIN_DELAY:] = seg_flag[:symbols - MAIN_DELAY]
    out_field[FIELD_FLAG_DELAY:] = fs_flag[:symbols - FIELD_FLAG_DELAY]

    return SimpleNamespace(
        count=count, lanes=lanes, mu=mu, x_i=x_i, x_q=x_q, disc=disc,
        seg_flag=seg_flag, fs_flag=fs_flag, counter=counter, confidence=confidence,
        fields=fields, swaps=plan.swaps, arms=plan.arms, estimates=plan.estimates, restarts=plan.restarts,
        windows=plan.windows, banks=plan.banks, bank_index=bank_index,
        m_i=m_i, m_q=m_q, mode=mode, reference=reference, step=step,
        yff=yff, partial=partial, nearest=nearest, z=z, d=d, y=y, e=e,
        out_seg=out_seg, out_field=out_field, snapshots=taken,
        final=SimpleNamespace(f_i=f_i, f_q=f_q, b=b[1:].copy()),
    )


def output_words(result):
    return (result.out_field.astype(np.int64) << 11) | (result.out_seg.astype(np.int64) << 10) | (result.y & 0x3FF)


def slicer_error(y):
    decision = np.clip(2 * (y >> 6) + 1, -7, 7)
    return (y - 32 * decision) ** 2


def output_segments(out_seg):
    """(start, end) of every output segment, each from one SEG_SYNC to the next."""
    starts = [int(n) for n in np.flatnonzero(out_seg)]
    return list(zip(starts[:-1], starts[1:]))


def segment_powers(y, out_seg):
    error = slicer_error(y)
    return {start: float(np.mean(error[start:end])) for start, end in output_segments(out_seg)}


def mse_steps(y, out_seg, out_field, swaps):
    """(output, P before, P after, dB) at the FIELD_SYNC output of every swap given."""
    segments = output_segments(out_seg)
    powers = segment_powers(y, out_seg)
    previous = {end: start for start, end in segments}
    steps = []
    for n_fs in swaps:
        after = n_fs + FIELD_FLAG_DELAY
        if after in powers and after in previous and out_field[after]:
            before = previous[after]
            ratio = powers[after] / powers[before]
            steps.append((after, powers[before], powers[after], 10 * np.log10(ratio)))
    return steps
