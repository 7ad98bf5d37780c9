#!/usr/bin/env python3
# ============================================================================
# lock_flag.py: lock flag reliability in sparse and full bands
# ============================================================================

import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

import cases
import channelizer as chn
import loop_gains

CLOCK = 1.125e9

# A loop counts as truly locked at an on-time interpolant when the last WINDOW
# on-time instants lie within TOLERANCE of the symbol centres on average and
# spread by no more than JITTER rms, both in symbols.
WINDOW = 32
TOLERANCE = 0.15
JITTER = 0.10


# ============================================================================
# Signals
# ============================================================================

# The pulse is tabulated at 1/4096 symbol and looked up. This is three times
# faster than the exact pulse of cases.py, and the channel differs from its
# exact version by -78 dB rms.
RESOLUTION = 4096
SPAN = 10
PULSE_TIME = np.arange(-(SPAN + 1) * RESOLUTION, (SPAN + 1) * RESOLUTION + 1) / RESOLUTION
PULSES = {raster: cases.rrc(PULSE_TIME, parameters["rolloff"]) for raster, parameters in cases.RASTERS.items()}


def sc_qam(count, raster, order, ppm, rng):
    """One channel at baseband, unit power, with its symbol period and the time of symbol 0."""
    parameters = cases.RASTERS[raster]
    period = parameters["sample_rate"] / (parameters["symbol_rate"] * (1 + ppm * 1e-6))
    offset = rng.uniform(0, period)
    symbols = cases.qam(order, int(count / period) + 2 * SPAN + 4, rng)

    time_in_symbols = (np.arange(count) - offset) / period
    nearest = np.floor(time_in_symbols).astype(np.int64)
    fraction = np.rint((time_in_symbols - nearest) * RESOLUTION).astype(np.int64)
    centre = (SPAN + 1) * RESOLUTION
    pulse = PULSES[raster]
    signal = np.zeros(count, dtype=complex)
    for delta in range(-SPAN, SPAN + 1):
        signal += symbols[nearest + delta + SPAN + 1] * pulse[centre + fraction - delta * RESOLUTION]
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2)), period, offset


# ============================================================================
# Loadings and trial kinds
# ============================================================================

LOCKING = "correct step"
KINDS = [LOCKING, "step 2% long", "step 2% short", "other raster's step", "step left at 0",
         "empty, next to a channel", "empty, noise only"]


def steps(raster):
    other = 6 if raster == 8 else 8
    return {
        LOCKING: cases.step_value(raster),
        "step 2% long": cases.step_value(raster, 0.02),
        "step 2% short": cases.step_value(raster, -0.02),
        "other raster's step": cases.step_value(other),
        "step left at 0": 0,
        "empty, next to a channel": cases.step_value(raster),
        "empty, noise only": cases.step_value(raster),
    }


def layout(loading):
    """Occupied bins and the (kind, bin) trials of one band."""
    # A channel on every bin, wrong steps on half of them
    if loading == "full":
        occupied = list(range(chn.BRANCHES))
        trials = [(LOCKING, b) for b in occupied]
        trials += [(KINDS[1 + b % 4], b) for b in occupied if b % 16 < 4 or b % 16 >= 12]
        return occupied, trials

    # Channels on every fourth bin, so that each has two empty neighbours
    occupied = list(range(0, chn.BRANCHES, 4))
    trials = [(LOCKING, b) for b in occupied]
    trials += [(KINDS[1 + b // 4 % 4], b) for b in occupied]
    trials += [(KINDS[5], (b + 1 if b // 4 % 2 == 0 else b - 1) % chn.BRANCHES) for b in occupied]
    trials += [(KINDS[6], b + 2) for b in occupied]
    return occupied, trials


LOADINGS = ("full", "sparse")
LOADING_NAMES = {"full": "Full band", "sparse": "Sparse band"}


# ============================================================================
# Trials
# ============================================================================

def slot_settings(bin_index, step):
    image = dict(chn.REGISTER_RESET)
    image[0x00] = 0x8000 | bin_index
    image[0x08] = step
    return chn.Settings(image)


def windowed(rows, timing, taps):
    """Mean offset and rms jitter of the last WINDOW on-time instants, NaN where there is no channel."""
    offset = np.full(len(rows), np.nan, dtype=np.float32)
    jitter = np.full(len(rows), np.nan, dtype=np.float32)
    if timing is None or len(rows) < WINDOW:
        return offset, jitter
    phasor = np.exp(2j * math.pi * cases.timing_error(rows, timing, taps))
    total = np.concatenate([[0], np.cumsum(phasor)])
    mean = (total[WINDOW:] - total[:-WINDOW]) / WINDOW
    offset[WINDOW - 1:] = np.angle(mean) / (2 * math.pi)
    jitter[WINDOW - 1:] = np.sqrt(np.maximum(-2 * np.log(np.maximum(np.abs(mean), 1e-12)), 0)) / (2 * math.pi)
    return offset, jitter


def whole_chain(samples, trials, step, coef, taps, traces):
    """Rerun eight locking slots through chn.run and compare its trace with the slot runs."""
    bins = [b for kind, b in trials if kind == LOCKING][:chn.SLOTS]
    writes = []
    for slot, bin_index in enumerate(bins):
        writes += [(slot, 0x8000 | slot << 8 | bin_index), (0x08 + slot, step)]
    result = chn.run(samples, [(-1, writes)], coef, taps, trace=True)
    for slot, bin_index in enumerate(bins):
        expected = [(row[0], slot) + row[2:] for row in traces[(LOCKING, bin_index)]]
        if [row for row in result.trace if row[1] == slot] != expected:
            raise RuntimeError(f"slot {slot} on bin {bin_index} differs from the whole chain")
    return len(bins)


def run_band(job):
    loading, seed, raster, frames, compare = job
    taps, coef = chn.read_coefficients()
    first = 2 * taps - 1
    rng = np.random.default_rng(seed)
    occupied, trials = layout(loading)
    channels = cases.occupied(raster, occupied, rng)
    band, timing = cases.sub_band(frames + first, raster, channels, rng, channel=sc_qam)
    samples = cases.quantize(band)
    x_re, x_im = chn.fft64(*chn.fft_input(*chn.filter_bank(samples, coef, taps)))

    step_of = steps(raster)
    sequences = {}
    traces = {}
    results = []
    for kind, bin_index in trials:
        if bin_index not in sequences:
            sequences[bin_index] = [chn.capture(x_re, x_im, f, bin_index) for f in range(frames + first)]
        settings = slot_settings(bin_index, step_of[kind])
        rows = loop_gains.track(sequences[bin_index], settings, first)
        traces[(kind, bin_index)] = rows

        level = np.array([row[3] >> 8 for row in rows], dtype=np.int16)
        flag = np.array([row[4] for row in rows], dtype=bool)
        if not np.array_equal(flag, level >= settings.lock_thr):
            raise RuntimeError(f"band {seed}, bin {bin_index}: flag differs from avg >>> 8 >= {settings.lock_thr}")
        offset, jitter = windowed(rows, timing.get(bin_index), taps)
        results.append({
            "loading": loading,
            "seed": seed,
            "kind": kind,
            "bin": bin_index,
            "frame": np.array([row[0] - first for row in rows], dtype=np.int32),
            "level": level,
            "offset": offset,
            "jitter": jitter,
            "gain": rows[-1][5],
        })

    checked = whole_chain(samples, trials, step_of[LOCKING], coef, taps, traces) if compare else 0
    return loading, seed, results, checked


# ============================================================================
# Figures
# ============================================================================

def per_frame(trial, frames, threshold, tolerance=TOLERANCE):
    """Flag and true lock in every frame from the slot's first swept frame."""
    latest = np.searchsorted(trial["frame"], np.arange(frames), side="right") - 1
    seen = latest >= 0
    latest = np.maximum(latest, 0)
    flag = seen & (trial["level"][latest] >= threshold)
    with np.errstate(invalid="ignore"):
        held = (np.abs(trial["offset"]) <= tolerance) & (trial["jitter"] <= JITTER)
    return flag, seen & held[latest]


def wilson(events, total, z=1.96):
    """Rate and its 95% Wilson interval."""
    if total == 0:
        raise ValueError("no trials for a rate")
    rate = events / total
    centre = (rate + z * z / (2 * total)) / (1 + z * z / total)
    half = z * math.sqrt(rate * (1 - rate) / total + z * z / (4 * total * total)) / (1 + z * z / total)
    return rate, max(centre - half, 0.0), min(centre + half, 1.0)


def clustered(numerators, denominators, rng, draws=2000):
    """Share summed over trials, with a 95% interval from resampling whole trials."""
    numerators = np.asarray(numerators, dtype=float)
    denominators = np.asarray(denominators, dtype=float)
    if denominators.sum() == 0:
        raise ValueError("no frames for a share")
    picks = rng.integers(0, len(numerators), (draws, len(numerators)))
    ratios = numerators[picks].sum(axis=1) / np.maximum(denominators[picks].sum(axis=1), 1)
    return numerators.sum() / denominators.sum(), np.percentile(ratios, 2.5), np.percentile(ratios, 97.5)


def spread(values):
    """Median, 99th percentile and largest, None where they fall among unsettled trials."""
    ordered = np.sort(np.asarray(values, dtype=float))
    if len(ordered) == 0:
        raise ValueError("no trials for a time")
    picks = [ordered[int(math.ceil(share * len(ordered))) - 1] for share in (0.5, 0.99)] + [ordered[-1]]
    return [None if math.isinf(value) else int(value) for value in picks]


def figures(trials, frames, threshold, rng, tolerance=TOLERANCE):
    half = frames // 2
    quiet = frames // 4
    locking = [t for t in trials if t["kind"] == LOCKING]
    others = [t for t in trials if t["kind"] != LOCKING]
    if not locking or not others:
        raise ValueError("a loading without locking or non-locking trials")

    locked_end = missed_end = settled_low = 0
    missed, locked, wander, off = [], [], [], []
    settle, first_set = [], []
    for trial in locking:
        flag, truth = per_frame(trial, frames, threshold, tolerance)
        locked_end += truth[-1]
        missed_end += truth[-1] and not flag[-1]
        missed.append(np.count_nonzero(truth[half:] & ~flag[half:]))
        locked.append(np.count_nonzero(truth[half:]))
        wander.append(np.count_nonzero(~truth[half:] & flag[half:]))
        off.append(np.count_nonzero(~truth[half:]))
        changes = np.flatnonzero(np.diff(flag.astype(np.int8))) + 1
        last = int(changes[-1]) if len(changes) else 0
        settle.append(last if last <= frames - quiet else math.inf)
        settled_low += last <= frames - quiet and not flag[-1]
        first_set.append(int(np.argmax(flag)) if flag.any() else math.inf)

    false_trials = 0
    false, clear = [], []
    for trial in others:
        flag, truth = per_frame(trial, frames, threshold, tolerance)
        false_trials += bool(np.any(flag & ~truth))
        false.append(np.count_nonzero(flag[half:] & ~truth[half:]))
        clear.append(np.count_nonzero(~truth[half:]))

    return {
        "locking": len(locking),
        "locked at end": int(locked_end),
        "missed, trial": wilson(missed_end, locked_end),
        "missed, frame": clustered(missed, locked, rng),
        "off centre, frame": clustered(wander, off, rng) if sum(off) else None,
        "others": len(others),
        "false, trial": wilson(false_trials, len(others)),
        "false, frame": clustered(false, clear, rng),
        "settled": sum(not math.isinf(s) for s in settle),
        "settled low": settled_low,
        "settle": spread(settle),
        "first set": spread(first_set),
    }


def kind_figures(trials, frames, threshold):
    """Trials, flag set, flag share, lock average and GAIN against the band's median channel GAIN, for each kind."""
    median = {}
    for seed in {t["seed"] for t in trials}:
        median[seed] = np.median([t["gain"] for t in trials if t["seed"] == seed and t["kind"] == LOCKING])
    rows = {}
    for kind in KINDS:
        chosen = [t for t in trials if t["kind"] == kind]
        if not chosen:
            continue
        setting = 0
        share = 0.0
        levels = []
        for trial in chosen:
            flag, truth = per_frame(trial, frames, threshold)
            setting += bool(flag[-1]) if kind == LOCKING else bool(np.any(flag & ~truth))
            share += np.mean(flag[frames // 2:])
            levels.append(trial["level"][trial["frame"] >= frames // 2])
        levels = np.concatenate(levels)
        ratios = [t["gain"] / median[t["seed"]] for t in chosen]
        rows[kind] = (len(chosen), setting, share / len(chosen), levels.min(), levels.max(), min(ratios), max(ratios))
    return rows


def rule_figures(trials, frames, threshold, wait, reads, needed, spacing):
    """Series of reads from every start frame at or after wait, lock taken on needed set reads.

    Returns the share of series on non-locking slots that take a lock, and the
    share of series on locking slots, truly locked at every read, that do not.
    """
    false_taken = false_series = 0
    missed_taken = locked_series = 0
    starts = np.arange(wait, frames - (reads - 1) * spacing)
    if len(starts) == 0:
        raise ValueError(f"{reads} reads {spacing} frames apart from frame {wait} do not fit in {frames} frames")
    for trial in trials:
        flag, truth = per_frame(trial, frames, threshold)
        count = np.zeros(len(starts), dtype=np.int64)
        held = np.ones(len(starts), dtype=bool)
        for read in range(reads):
            count += flag[starts + read * spacing]
            held &= truth[starts + read * spacing]
        taken = count >= needed
        if trial["kind"] == LOCKING:
            locked_series += np.count_nonzero(held)
            missed_taken += np.count_nonzero(held & ~taken)
        else:
            false_series += np.count_nonzero(~held)
            false_taken += np.count_nonzero(taken & ~held)
    if false_series == 0 or locked_series == 0:
        raise ValueError("no read series to judge a rule")
    return false_taken / false_series, missed_taken / locked_series


# ============================================================================
# Report
# ============================================================================

def percent(value):
    return f"{100 * value:.2f}%"


def rate_text(figure):
    if figure is None:
        return "no such frame"
    rate, low, high = figure
    return f"{percent(rate)} ({percent(low)} to {percent(high)})"


def time_text(frames, frame_time, missing="unsettled"):
    return missing if frames is None else f"{frames} ({frames * frame_time * 1e6:.1f} us)"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    print("\n".join(line.rstrip() for line in lines))


def thresholds_argument(text):
    values = [int(item, 0) for item in text.split(",")]
    for value in values:
        if not 0 <= value <= 0xFFFF:
            raise argparse.ArgumentTypeError(f"LOCK_THR {value} does not fit its 16-bit register")
    return values


# Reads, set reads needed and spacing in microseconds
RULES = [(1, 1, 0), (5, 5, 20), (3, 2, 40), (5, 3, 40), (9, 5, 40)]


def report(trials, arguments, frame_time, rng):
    default = chn.REGISTER_RESET[0x14]
    results = {(loading, threshold): figures(trials[loading], arguments.frames, threshold, rng)
               for loading in LOADINGS for threshold in arguments.thresholds}

    # Main figures
    print()
    print(f"Lock flag at LOCK_THR {default}, rates with 95% intervals, frames from the slot's start")
    rows = []
    labels = [
        ("Locking trials", lambda f: f"{f['locking']}"),
        ("Truly locked at the end", lambda f: f"{f['locked at end']}"),
        ("Missed lock, per trial (flag clear at the end)", lambda f: rate_text(f["missed, trial"])),
        ("Missed lock, per frame (second half)", lambda f: rate_text(f["missed, frame"])),
        ("Flag set while off centre (second half)", lambda f: rate_text(f["off centre, frame"])),
        ("Non-locking trials", lambda f: f"{f['others']}"),
        ("False set, per trial (ever set)", lambda f: rate_text(f["false, trial"])),
        ("False set, per frame (second half)", lambda f: rate_text(f["false, frame"])),
        ("Flag first set, median", lambda f: time_text(f["first set"][0], frame_time, "never")),
        ("Flag first set, 99th percentile", lambda f: time_text(f["first set"][1], frame_time, "never")),
        ("Settled flag, trials (of them clear)", lambda f: f"{f['settled']} ({f['settled low']})"),
        ("Settled flag, median", lambda f: time_text(f["settle"][0], frame_time)),
        ("Settled flag, 99th percentile", lambda f: time_text(f["settle"][1], frame_time)),
        ("Settled flag, largest", lambda f: time_text(f["settle"][2], frame_time)),
    ]
    for label, text in labels:
        rows.append([label] + [text(results[(loading, default)]) for loading in LOADINGS])
    table(["Figure"] + [LOADING_NAMES[loading] for loading in LOADINGS], rows)

    # Each kind
    for loading in LOADINGS:
        print()
        print(f"{LOADING_NAMES[loading]} at LOCK_THR {default}, each kind. Set counts trials with the flag set at "
              f"the end (correct step) or ever set while not truly locked (others).")
        kinds = kind_figures(trials[loading], arguments.frames, default)
        table(["Kind", "Trials", "Set", "Flag share, second half", "avg >>> 8, second half", "GAIN / band median"],
              [[kind, count, setting, percent(share), f"{lowest} to {highest}", f"{low:.2f} to {high:.2f}"]
               for kind, (count, setting, share, lowest, highest, low, high) in kinds.items()])

    # Thresholds
    print()
    print("Each threshold, per frame in the second half, settled flag median/99th percentile in frames")
    rows = []
    for threshold in arguments.thresholds:
        row = [f"{threshold}"]
        for loading in LOADINGS:
            figure = results[(loading, threshold)]
            median, p99 = ("-" if value is None else value for value in figure["settle"][:2])
            row += [percent(figure["missed, frame"][0]), percent(figure["false, frame"][0]),
                    percent(figure["false, trial"][0]), f"{median}/{p99}"]
        rows.append(row)
    header = ["LOCK_THR"]
    for loading in LOADINGS:
        name = loading.capitalize()
        header += [f"{name} missed", f"{name} false", f"{name} false trials", f"{name} settled"]
    table(header, rows)

    # Truth tolerance
    print()
    print(f"LOCK_THR {default} against the offset allowed in the judgement of true lock")
    rows = []
    for tolerance in (0.10, 0.15, 0.20):
        row = [f"{tolerance:.2f}"]
        for loading in LOADINGS:
            figure = figures(trials[loading], arguments.frames, default, rng, tolerance)
            row += [f"{figure['locked at end']}", percent(figure["missed, frame"][0]),
                    "-" if figure["off centre, frame"] is None else percent(figure["off centre, frame"][0])]
        rows.append(row)
    header = ["Offset"]
    for loading in LOADINGS:
        name = loading.capitalize()
        header += [f"{name} locked at end", f"{name} missed", f"{name} set off centre"]
    table(header, rows)

    # Reading rules, from the latest first set in either loading
    wait = max(results[(loading, default)]["first set"][1] or arguments.frames for loading in LOADINGS)
    wait = 500 * math.ceil(wait / 500)
    print()
    print(f"Reads of STATUS at LOCK_THR {default} from {wait} frames ({wait * frame_time * 1e6:.0f} us) after "
          f"the slot's start, lock taken when enough reads show the flag set")
    rows = []
    for reads, needed, microseconds in RULES:
        spacing = round(microseconds * 1e-6 / frame_time)
        row = [f"{needed} of {reads}", "-" if reads == 1 else f"{microseconds} us ({spacing} frames)"]
        for loading in LOADINGS:
            false_share, missed_share = rule_figures(trials[loading], arguments.frames, default, wait,
                                                     reads, needed, spacing)
            row += [percent(false_share), percent(missed_share)]
        rows.append(row)
    table(["Set reads", "Spacing", "Full false", "Full missed", "Sparse false", "Sparse missed"], rows)


def main():
    parser = argparse.ArgumentParser(description="Measure the lock flag against the loops' true timing lock.")
    parser.add_argument("--raster", type=int, choices=sorted(cases.RASTERS), default=8)
    parser.add_argument("--frames", type=int, default=8000, help="frames of every trial from the slot's start")
    parser.add_argument("--full-bands", type=int, default=12, help="bands with a channel on every bin")
    parser.add_argument("--sparse-bands", type=int, default=24, help="bands with a channel on every fourth bin")
    parser.add_argument("--thresholds", type=thresholds_argument, default=[6, 10, 14, 18],
                        help="LOCK_THR values to report, comma separated")
    parser.add_argument("--seed", type=int, default=100, help="seed of the first full band")
    parser.add_argument("--workers", type=int, default=4)
    arguments = parser.parse_args()

    default = chn.REGISTER_RESET[0x14]
    arguments.thresholds = sorted(set(arguments.thresholds) | {default})
    if arguments.frames < 2000:
        print(f"FAIL {arguments.frames} frames leave no room to judge settling (2000 at least)")
        return 1

    started = time.time()
    frame_time = chn.DECIMATION / cases.RASTERS[arguments.raster]["sample_rate"]
    seeds = {
        "full": [arguments.seed + i for i in range(arguments.full_bands)],
        "sparse": [arguments.seed + 100 + i for i in range(arguments.sparse_bands)],
    }
    print(f"raster {arguments.raster} MHz, {arguments.frames} frames a trial "
          f"({arguments.frames * frame_time * 1e6:.1f} us, {arguments.frames * frame_time * CLOCK:.0f} clk cycles), "
          f"frame {frame_time * 1e9:.1f} ns ({frame_time * CLOCK:.1f} clk cycles)")
    print(f"LOOP 0x{chn.REGISTER_RESET[0x11]:04x}, AGC_TARGET 0x{chn.REGISTER_RESET[0x12]:04x}, "
          f"AGC_GAIN0 0x{chn.REGISTER_RESET[0x13]:04x}, LOCK_THR {default} in the model")
    for loading in LOADINGS:
        text = f"{seeds[loading][0]} to {seeds[loading][-1]}" if seeds[loading] else "none"
        print(f"{LOADING_NAMES[loading].lower()}: {len(seeds[loading])} bands, seeds {text}")
    print(f"truly locked: last {WINDOW} on-time instants within {TOLERANCE} symbol of the symbol centres "
          f"on average and {JITTER} symbol rms")

    jobs = [(loading, seed, arguments.raster, arguments.frames, index == 0)
            for loading in LOADINGS for index, seed in enumerate(seeds[loading])]
    trials = {loading: [] for loading in LOADINGS}
    checked = 0
    try:
        with multiprocessing.Pool(arguments.workers) as pool:
            for loading, seed, results, compared in pool.imap_unordered(run_band, jobs):
                trials[loading].extend(results)
                checked += compared
    except Exception as error:
        print(f"FAIL a band run stopped: {error!r}")
        return 1
    for loading in LOADINGS:
        trials[loading].sort(key=lambda t: (t["seed"], KINDS.index(t["kind"]), t["bin"]))
    print(f"{checked} slots of whole-chain runs equal their slot runs, {time.time() - started:.0f} s for the bands")

    try:
        report(trials, arguments, frame_time, np.random.default_rng(arguments.seed))
    except ValueError as error:
        print(f"FAIL a figure cannot be computed: {error}")
        return 1

    print()
    print(f"run time {time.time() - started:.0f} s with {arguments.workers} workers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
