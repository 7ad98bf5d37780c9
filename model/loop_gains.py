#!/usr/bin/env python3
# ============================================================================
# loop_gains.py: timing loop and lock detector on long sub-bands
# ============================================================================

import argparse
import functools
import math
import multiprocessing
import sys

import numpy as np

import cases
import channelizer as chn
import prototype

LOADINGS = {
    "alternate": 2,
    "every": 1,
}

# Lone channel, both neighbouring bins empty
LONE_BIN = 5
LONE_PPM = (-50.0, 50.0)

# Largest lane values at which a lone channel settles around the gains of the
# alternate-bin sub-bands
LEVEL_PEAKS = (130, 400)


# ============================================================================
# Signals
# ============================================================================

def captures(samples, frames, bins, coef, taps):
    """Values that a slot on each bin takes, frame by frame."""
    x_re, x_im = chn.fft64(*chn.fft_input(*chn.filter_bank(samples, coef, taps)))
    return {b: [chn.capture(x_re, x_im, frame, b % chn.BRANCHES) for frame in range(frames)] for b in bins}


def bin_sequences(raster, frames, spacing, bins, seed, coef, taps):
    """Bin samples of the measured channels in a sub-band loaded every spacing bins."""
    rng = np.random.default_rng(seed)
    channels = cases.occupied(raster, range(-24, 25, spacing), rng)
    band, timing = cases.sub_band(frames, raster, channels, rng)
    return captures(cases.quantize(band), frames, bins, coef, taps), timing


def raised_cosine(t, alpha):
    """Raised-cosine pulse, t in symbol periods."""
    t = np.asarray(t, dtype=float)
    pulse = np.empty_like(t)
    edge = np.abs(np.abs(t) - 1 / (2 * alpha)) < 1e-9
    x = t[~edge]
    pulse[~edge] = np.sinc(x) * np.cos(math.pi * alpha * x) / (1 - (2 * alpha * x) ** 2)
    pulse[edge] = math.pi / 4 * np.sinc(1 / (2 * alpha))
    return pulse


# Signal kinds of the lone-channel study: orders, pulse and largest lane value
SIGNALS = {
    "QAM full": ((64, 256), cases.rrc, 2047),
    "QAM half": ((64, 256), cases.rrc, 1024),
    "QPSK RC full": ((4,), raised_cosine, 2047),
}


def lone_sequence(raster, order, ppm, pulse, peak, frames, seed, coef, taps):
    """Bin samples of one channel alone on the lane, scaled to a largest value of peak."""
    rng = np.random.default_rng(seed)
    channel = functools.partial(cases.sc_qam, pulse=pulse)
    band, timing = cases.sub_band(frames, raster, [(LONE_BIN, order, ppm, 0.0)], rng, channel)
    sequences = captures(cases.quantize(band, peak), frames, [LONE_BIN], coef, taps)
    return sequences[LONE_BIN], timing[LONE_BIN]


def loop_settings(registers, raster, step_error):
    image = dict(chn.REGISTER_RESET)
    image.update(registers)
    image[0x00] = 0x8000
    image[0x08] = cases.step_value(raster, step_error)
    return chn.Settings(image)


# ============================================================================
# One slot
# ============================================================================

def track(sequence, settings, first):
    """On-time interpolants of one slot, as rows of the model's trace."""
    slot = chn.Slot(settings.gain0)
    rows = []
    for frame in range(first, len(sequence)):
        output = slot.sweep(*sequence[frame], settings, 0)
        if output is not None and output[2]:
            rows.append((frame, 0, slot.error, slot.average, int(slot.locked), slot.gain, slot.integrator, slot.mu))
    return rows


def locked_figures(rows, timing, taps, steady):
    """Acquisition, offset, jitter, slips and lock flag of a slot on a correct step."""
    frame = np.array([row[0] for row in rows])
    error = cases.timing_error(rows, timing, taps)
    unwrapped = np.unwrap(2 * math.pi * error) / (2 * math.pi)
    late = frame >= steady
    offset, jitter = cases.circular(error[late])
    distance = np.abs((error - offset + 0.5) % 1 - 0.5)

    # Acquired at the first interpolant within 0.1 symbol of the final offset
    near = np.flatnonzero(distance < 0.1)
    acquired = frame[near[0]] if len(near) else None

    # Whole symbols gained or lost after acquisition
    slips = 0
    if acquired is not None:
        symbols = np.round(unwrapped[frame >= acquired] - unwrapped[-1])
        slips = int(np.count_nonzero(np.diff(symbols)))

    flag = np.array([row[4] for row in rows])
    first_set = frame[np.argmax(flag)] if flag.any() else None
    clear = float(np.mean(flag[late] == 0))
    return dict(acquired=acquired, offset=offset, jitter=jitter, slips=slips, first_set=first_set, clear=clear)


def early(figures):
    """True if the lock flag was set before the loop came within 0.1 symbol."""
    if figures["first_set"] is None:
        return False
    return figures["acquired"] is None or figures["first_set"] < figures["acquired"]


def slipping_figures(rows, start):
    frame = np.array([row[0] for row in rows])
    average = np.array([row[3] for row in rows]) >> 8
    flag = np.array([row[4] for row in rows])
    late = frame >= start
    return dict(set=float(np.mean(flag[late])), peak=int(average[late].max()))


# ============================================================================
# Report
# ============================================================================

def spread(figures, key, first):
    """Median and largest frame of one event, counted from the first live frame."""
    values = [item[key] - first for item in figures if item[key] is not None]
    missing = len(figures) - len(values)
    text = f"{np.median(values):.0f}/{max(values)}" if values else "-"
    return text + (f" ({missing} never)" if missing else "")


def study(raster, loading, arguments, registers, coef, taps):
    spacing = LOADINGS[loading]
    bins = list(range(-10, 11, spacing)) if spacing == 1 else list(range(-12, 13, spacing))
    sequences, timing = bin_sequences(raster, arguments.frames, spacing, bins, arguments.seed + raster, coef, taps)
    first = 2 * taps - 1
    steady = arguments.frames // 2

    locked = []
    settings = loop_settings(registers, raster, 0.0)
    for b in bins:
        locked.append(locked_figures(track(sequences[b], settings, first), timing[b], taps, steady))

    slipping = []
    for step_error in (-arguments.step_error, arguments.step_error):
        settings = loop_settings(registers, raster, step_error)
        for b in bins:
            slipping.append(slipping_figures(track(sequences[b], settings, first), steady))

    return {
        "raster": f"{raster} MHz",
        "loading": loading,
        "channels": f"{len(bins)}",
        "acquired": spread(locked, "acquired", first),
        "jitter median": f"{np.median([item['jitter'] for item in locked]):.3f}",
        "jitter max": f"{max(item['jitter'] for item in locked):.3f}",
        "offset max": f"{max(abs(item['offset']) for item in locked):.3f}",
        "slips": f"{sum(item['slips'] for item in locked)}",
        "first set": spread(locked, "first_set", first),
        "set early": f"{sum(early(item) for item in locked)}",
        "locked, clear": f"{100 * np.mean([item['clear'] for item in locked]):.1f}%",
        "off, set": f"{100 * np.mean([item['set'] for item in slipping]):.2f}%",
        "off, peak": f"{max(item['peak'] for item in slipping)}",
    }


def lone_trial(trial):
    label, raster, order, ppm, pulse, peak, seed, frames, registers, coef, taps = trial
    sequence, timing = lone_sequence(raster, order, ppm, pulse, peak, frames, seed, coef, taps)
    rows = track(sequence, loop_settings(registers, raster, 0.0), 2 * taps - 1)
    figures = locked_figures(rows, timing, taps, frames // 2)
    late = [row for row in rows if row[0] >= frames // 2]
    figures["gain"] = rows[-1][5]
    figures["integrator"] = max(abs(row[6]) for row in late)
    figures["peak"] = peak
    return label, raster, figures


def lone_seed(arguments, raster, order, ppm, run):
    """Seed of one run; runs from the tenth on take seeds above those of the first ten."""
    return arguments.seed + 1000 * raster + 100 * order + 10 * (ppm > 0) + run % 10 + 100000 * (run // 10)


def lone_trials(arguments, registers, coef, taps):
    """Channel runs of the lone-channel study: by signal kind, or QAM by level."""
    if arguments.levels:
        orders, pulse, _ = SIGNALS["QAM full"]
        peaks = [int(peak) for peak in np.linspace(*arguments.peaks, arguments.levels).round()]
        kinds = [(f"QAM {arguments.peaks[0]}-{arguments.peaks[1]}", orders, pulse, peaks)]
    else:
        kinds = [(kind, orders, pulse, [peak] * arguments.lone) for kind, (orders, pulse, peak) in SIGNALS.items()]
    trials = []
    for raster in (8, 6):
        for label, orders, pulse, peaks in kinds:
            for order in orders:
                for ppm in LONE_PPM:
                    for run, peak in enumerate(peaks):
                        if arguments.levels:
                            seed = (arguments.seed, raster, order, int(ppm > 0), run)
                        else:
                            seed = lone_seed(arguments, raster, order, ppm, run)
                        trials.append((label, raster, order, ppm, pulse, peak, seed,
                                       arguments.frames, registers, coef, taps))
    return trials


def lone_study(arguments, registers, coef, taps):
    """Loops of channels alone on the lane, by signal kind or level and raster."""
    trials = lone_trials(arguments, registers, coef, taps)
    with multiprocessing.Pool(arguments.workers) as pool:
        results = pool.map(lone_trial, trials)

    first = 2 * taps - 1
    rows = []
    labels = list(dict.fromkeys(label for label, _, _ in results))
    for label in labels:
        for raster in (8, 6):
            figures = [item for item_label, item_raster, item in results if (item_label, item_raster) == (label, raster)]
            gains = [item["gain"] for item in figures]
            peaks = [item["peak"] for item in figures]
            worst = max(figures, key=lambda item: abs(item["offset"]))
            rows.append({
                "raster": f"{raster} MHz",
                "signal": label,
                "peak": f"{min(peaks)}" if min(peaks) == max(peaks) else f"{min(peaks)}-{max(peaks)}",
                "runs": f"{len(figures)}",
                "final gain": f"{min(gains)}-{max(gains)}",
                "integrator max": f"{max(item['integrator'] for item in figures)}",
                "acquired": spread(figures, "acquired", first),
                "jitter max": f"{max(item['jitter'] for item in figures):.3f}",
                "offset mean": f"{np.mean([item['offset'] for item in figures]):+.3f}",
                "offset spread": f"{np.std([item['offset'] for item in figures]):.3f}",
                "offset max": f"{abs(worst['offset']):.3f}",
                "at peak, gain": f"{worst['peak']}, {worst['gain']}",
                "slips": f"{sum(item['slips'] for item in figures)}",
                "first set": spread(figures, "first_set", first),
                "set early": f"{sum(early(item) for item in figures)}",
                "locked, clear": f"{100 * np.mean([item['clear'] for item in figures]):.1f}%",
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description="Run the timing loop of every channel of long test sub-bands.")
    parser.add_argument("--frames", type=int, default=4000)
    for option, address, name in (("--loop", 0x11, "LOOP"), ("--target", 0x12, "AGC_TARGET"),
                                  ("--gain", 0x13, "AGC_GAIN0"), ("--threshold", 0x14, "LOCK_THR")):
        parser.add_argument(option, type=lambda text: int(text, 0), default=chn.REGISTER_RESET[address],
                            help=f"{name} value (default: its reset value)")
    parser.add_argument("--step-error", type=float, default=0.02, help="relative step error of the slipping runs")
    parser.add_argument("--seed", type=int, default=40)
    parser.add_argument("--lone", type=int, default=0,
                        help="instead, run this many channels alone on the lane for each order, offset and raster")
    parser.add_argument("--levels", type=int, default=0,
                        help="instead, run this many 64/256-QAM channels alone on the lane for each order, offset and "
                             "raster, at largest lane values spread evenly over --peaks")
    parser.add_argument("--peaks", type=int, nargs=2, default=LEVEL_PEAKS, metavar=("LOW", "HIGH"),
                        help="largest lane values of the --levels study (default: %(default)s, "
                             "the levels of the alternate-bin sub-bands)")
    parser.add_argument("--taps", type=int, default=None,
                        help="taps per branch of the prototype (default: the coefficient package's)")
    parser.add_argument("--workers", type=int, default=4, help="processes of the lone-channel studies")
    arguments = parser.parse_args()

    taps, coef = chn.read_coefficients()
    if arguments.taps is not None and arguments.taps != taps:
        taps = arguments.taps
        coef = prototype.quantize(prototype.design(taps), taps)
    registers = {0x11: arguments.loop, 0x12: arguments.target, 0x13: arguments.gain, 0x14: arguments.threshold}
    lone = arguments.lone or arguments.levels
    study_text = (f"channels alone on bin {LONE_BIN}, {lone} runs per order and offset" if lone
                  else f"slipping runs at {100 * arguments.step_error:g}% step error")
    print(f"TAPS {taps}, LOOP 0x{arguments.loop:04x}, AGC_TARGET 0x{arguments.target:04x}, AGC_GAIN0 0x{arguments.gain:04x}, "
          f"LOCK_THR 0x{arguments.threshold:04x}, {arguments.frames} frames, {study_text}")
    print("frames count from the first live frame (median/largest), jitter and offset are in symbols")

    if arguments.lone and arguments.levels:
        parser.error("--lone and --levels are separate studies")
    if lone:
        rows = lone_study(arguments, registers, coef, taps)
    else:
        rows = [study(raster, loading, arguments, registers, coef, taps) for raster in (8, 6) for loading in LOADINGS]
    for key in rows[0]:
        print(f"{key:15s}" + "".join(f"{row[key]:>20s}" for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
