#!/usr/bin/env python3
# ============================================================================
# cases.py: test signals and testbench vectors
# ============================================================================

import argparse
import math
import pathlib
import sys

import numpy as np

import channelizer as chn

CASES = chn.REPO / "tests" / "cases"
RELEASE = "1.0"


# ============================================================================
# Rasters
# ============================================================================

RASTERS = {
    8: {"sample_rate": 512e6, "symbol_rate": 6.952e6, "rolloff": 0.15},
    6: {"sample_rate": 384e6, "symbol_rate": 5.361e6, "rolloff": 0.12},
}

PEAK = 1800
SNR_DB = 38.0


def step_period(raster):
    """Interpolant spacing in bin samples, at two samples a symbol."""
    bin_rate = RASTERS[raster]["sample_rate"] / chn.DECIMATION
    return bin_rate / (2 * RASTERS[raster]["symbol_rate"])


def step_value(raster, error=0.0):
    return round((step_period(raster) * (1 + error) - 1) * 65536)


# ============================================================================
# Signals
# ============================================================================

def rrc(t, alpha):
    """Root-raised-cosine pulse, t in symbol periods."""
    t = np.asarray(t, dtype=float)
    pulse = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    edge = np.abs(np.abs(t) - 1 / (4 * alpha)) < 1e-9
    other = ~(centre | edge)
    x = t[other]
    pulse[other] = (np.sin(math.pi * x * (1 - alpha)) + 4 * alpha * x * np.cos(math.pi * x * (1 + alpha))) \
        / (math.pi * x * (1 - (4 * alpha * x) ** 2))
    pulse[centre] = 1 - alpha + 4 * alpha / math.pi
    pulse[edge] = alpha / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * alpha))
                                          + (1 - 2 / math.pi) * math.cos(math.pi / (4 * alpha)))
    return pulse


def qam(order, count, rng):
    side = int(round(math.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    return rng.choice(levels, count) + 1j * rng.choice(levels, count)


def sc_qam(count, raster, order, ppm, rng, span=10, pulse=rrc):
    """One channel at baseband, unit power, with a random timing phase.

    Also returns the symbol period and the time of symbol 0, in samples.
    """
    parameters = RASTERS[raster]
    period = parameters["sample_rate"] / (parameters["symbol_rate"] * (1 + ppm * 1e-6))
    offset = rng.uniform(0, period)
    symbols = qam(order, int(count / period) + 2 * span + 4, rng)

    time = (np.arange(count) - offset) / period
    nearest = np.floor(time).astype(np.int64)
    signal = np.zeros(count, dtype=complex)
    for delta in range(-span, span + 1):
        index = nearest + delta
        signal += symbols[index + span + 1] * pulse(time - index, parameters["rolloff"])
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2)), period, offset


def sub_band(frames, raster, channels, rng, channel=sc_qam):
    """Channels given as (signed bin, order, ppm, level in dB) plus noise.

    channel makes one channel at baseband, as sc_qam does.
    """
    count = frames * chn.DECIMATION
    n = np.arange(count)
    band = np.zeros(count, dtype=complex)
    timing = {}
    for bin_index, order, ppm, level in channels:
        carrier = np.exp(1j * (2 * math.pi * (bin_index % chn.BRANCHES) * n / chn.BRANCHES
                               + rng.uniform(0, 2 * math.pi)))
        signal, period, offset = channel(count, raster, order, ppm, rng)
        band += 10 ** (level / 20) * signal * carrier
        timing[bin_index] = (period, offset)

    oversampling = RASTERS[raster]["sample_rate"] / RASTERS[raster]["symbol_rate"]
    noise_power = 10 ** (-SNR_DB / 10) * oversampling
    band += math.sqrt(noise_power / 2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return band, timing


def quantize(band, peak=PEAK):
    scale = peak / max(np.abs(band.real).max(), np.abs(band.imag).max())
    samples = np.stack([np.round(band.real * scale), np.round(band.imag * scale)], axis=1).astype(np.int64)

    # A sample of (-1, -1) reads as the end marker of input.hex, so move it to (-1, 0).
    marker = (samples[:, 0] == -1) & (samples[:, 1] == -1)
    samples[marker, 1] = 0
    return samples


def occupied(raster, bins, rng):
    return [(b, int(rng.choice([64, 256])), float(rng.uniform(-50, 50)), float(rng.uniform(-2, 2)))
            for b in bins]


# ============================================================================
# Configuration
# ============================================================================

def slot_config(slots, slot):
    """SLOT_CFG value; slots maps slot number to (signed bin, channel number)."""
    if slot not in slots:
        return 0x0000
    bin_index, channel = slots[slot]
    return 0x8000 | channel << 8 | bin_index % chn.BRANCHES


def slot_writes(slots, raster, step_errors=None):
    """SLOT_CFG and SLOT_STEP of every slot; step_errors maps a slot to a relative step error."""
    writes = []
    for slot in range(chn.SLOTS):
        writes.append((slot, slot_config(slots, slot)))
        writes.append((0x08 + slot, step_value(raster, (step_errors or {}).get(slot, 0.0))))
    return writes


def loop_writes(lane):
    """LANE, then the loop and AGC registers at their reset values."""
    return [(0x10, lane)] + [(address, chn.REGISTER_RESET[address]) for address in range(0x11, 0x15)]


# ============================================================================
# Vector files
# ============================================================================

def write_hex(path, items, digits, marker=True):
    lines = [f"{item:0{digits}x}" for item in items] + (["f" * digits] if marker else [])
    path.write_text("\n".join(lines) + "\n")


def read_hex(path, marker=True):
    lines = [line.strip() for line in path.read_text().split("\n") if line.strip()]
    if not marker:
        return [int(line, 16) for line in lines]
    if not lines or set(lines[-1]) != {"f"}:
        raise ValueError(f"{path} has no end marker")
    return [int(line, 16) for line in lines[:-1]]


def config_items(writes):
    return [address << 16 | data for address, data in writes] + [chn.COMMIT << 16 | 0x0001]


def sample_items(samples):
    return [(int(i) & 0xFFF) << 12 | (int(q) & 0xFFF) for i, q in samples]


def output_items(outputs):
    return [frame << 29 | slot << 26 | chan << 21 | strobe << 20 | (oi & 0x3FF) << 10 | (oq & 0x3FF)
            for frame, slot, chan, strobe, oi, oq in outputs]


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def read_config(path):
    items = read_hex(path)
    if not items or items[-1] >> 16 != chn.COMMIT:
        raise ValueError(f"{path} does not end with a commit")
    return [(item >> 16, item & 0xFFFF) for item in items]


def read_samples(path):
    return np.array([[signed(item >> 12, 12), signed(item & 0xFFF, 12)] for item in read_hex(path)],
                    dtype=np.int64)


# ============================================================================
# Lock summary
# ============================================================================

def timing_error(rows, timing, taps):
    """Offset of on-time interpolants from the symbol centres, in symbols.

    A bin sample of frame f stands for input time 32 f + 31 less the group
    delay of the prototype, and an interpolant lies mu past the window's s1,
    which came two frames before the newest sample.
    """
    period, offset = timing
    frame = np.array([row[0] for row in rows], dtype=float)
    mu = np.array([row[7] for row in rows], dtype=float) / 65536
    position = chn.DECIMATION * (frame - 2 + mu) + chn.DECIMATION - 1 - (chn.BRANCHES * taps - 1) / 2
    return (position - offset) / period


def circular(phase):
    mean = np.mean(np.exp(2j * math.pi * phase))
    return np.angle(mean) / (2 * math.pi), math.sqrt(max(-2 * math.log(abs(mean)), 0.0)) / (2 * math.pi)


def lock_summary(result, slots, timing, taps, frames, window=200):
    print(f"  slot  bin  tau mean  tau rms  avg>>8  set from  gain  locked   (last {window} frames, tau in symbols)")
    for slot in sorted(slots):
        rows = [row for row in result.trace if row[1] == slot]
        late = [row for row in rows if row[0] >= frames - window]
        mean, spread = circular(timing_error(late, timing[slots[slot][0]], taps))
        flags = [row[4] for row in rows]
        since = next((rows[index][0] for index in range(len(rows)) if all(flags[index:])), None)
        print(f"  {slot:4d}  {slots[slot][0]:3d}  {mean:+8.3f}  {spread:7.3f}  {rows[-1][3] >> 8:6d}  "
              f"{'-' if since is None else since:>8}  {rows[-1][5]:4d}  {flags[-1]:6d}")


def settle_table(result, slots, timing, taps, frames, start=0, stride=100):
    print("  timing error mean/rms in symbols by frame window, L where the lock flag is set at its end")
    print("  frames     " + "".join(f"{slot:>12d}" for slot in sorted(slots)))
    for first in range(start, frames - stride + 1, stride):
        cells = []
        for slot in sorted(slots):
            rows = [row for row in result.trace if row[1] == slot and first <= row[0] < first + stride]
            if not rows:
                cells.append(f"{'-':>12}")
                continue
            mean, spread = circular(timing_error(rows, timing[slots[slot][0]], taps))
            cells.append(f"{mean:+6.2f}/{spread:4.2f}{'L' if rows[-1][4] else ' '}")
        print(f"  {first:4d}-{first + stride - 1:<5d}" + "".join(cells))


def steady_status(name, result, frames):
    """Lock flags at the end, which must not have changed over the last 32 frames."""
    if len(set(result.flags[frames - 33:])) != 1:
        raise RuntimeError(f"{name}: lock flags change within the last 32 frames")
    return result.locked


# ============================================================================
# Cases
# ============================================================================

def save_case(name, samples, writes, outputs, locked):
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    write_hex(folder / "config.hex", config_items(writes), 6)
    write_hex(folder / "input.hex", sample_items(samples), 6)
    write_hex(folder / "expect.hex", output_items(outputs), 12)
    write_hex(folder / "status.hex", [locked], 2, marker=False)
    return folder


def locked_case(name, raster, frames, lane, channels, slots, seed, coef, taps, verbose, step_errors=None):
    rng = np.random.default_rng(seed)
    band, timing = sub_band(frames, raster, channels, rng)
    samples = quantize(band)
    writes = slot_writes(slots, raster, step_errors) + loop_writes(lane)
    result = chn.run(samples, [(-1, writes)], coef, taps, trace=True, release=RELEASE)
    save_case(name, samples, writes, result.outputs, steady_status(name, result, frames))
    print(f"{name}: {frames} frames, {len(result.outputs)} outputs, locked {result.locked:02x}")
    lock_summary(result, slots, timing, taps, frames)
    if verbose:
        settle_table(result, slots, timing, taps, frames)
    return result


# Channels sit on every other bin, because with both neighbours occupied the
# lock flag of a locked slot can read clear (see loop_gains.py). The signal
# seeds of raster6 and same_bin were picked so that no locking slot starts
# near the unstable point and misses setting its flag within the case.

def workload8(coef, taps, verbose):
    rng = np.random.default_rng(8)
    channels = occupied(8, range(-21, 22, 2), rng)
    slots = {0: (-15, 3), 1: (-9, 6), 2: (-5, 8), 3: (-1, 10), 4: (3, 12), 5: (7, 14), 6: (11, 16), 7: (17, 19)}
    return locked_case("workload8", 8, 1500, 2, channels, slots, 18, coef, taps, verbose)


def raster6(coef, taps, verbose):
    rng = np.random.default_rng(6)
    channels = occupied(6, range(-21, 22, 2), rng)
    slots = {0: (-17, 2), 1: (-11, 5), 2: (-7, 7), 3: (-3, 9), 4: (1, 11), 5: (5, 13), 6: (9, 15), 7: (13, 17)}
    return locked_case("raster6", 6, 1100, 1, channels, slots, 27, coef, taps, verbose)


def same_bin(coef, taps, verbose):
    """Slots 1 and 5 on one bin, slot 5 with a step 2% too long, so that only slot 1 locks."""
    rng = np.random.default_rng(2)
    channels = occupied(8, range(-11, 12, 2), rng)
    slots = {1: (3, 5), 5: (3, 21), 2: (-3, 12)}
    return locked_case("same_bin", 8, 700, 3, channels, slots, 13, coef, taps, verbose, step_errors={5: 0.02})


def impulse(coef, taps, verbose):
    """One impulse every 64 TAPS samples, so every live frame's FFT input is an impulse.

    Impulses sit at n = 32 mod 64 TAPS. The impulse then reaches branch 63
    (FFT input 0) in even frames and branch 31 (FFT input 32) in odd ones,
    so after the odd-frame sign every bin of a frame carries the same value.
    """
    frames = 80
    rng = np.random.default_rng(80)
    samples = np.zeros((frames * chn.DECIMATION, 2), dtype=np.int64)
    spacing = chn.BRANCHES * taps
    for n in range(chn.DECIMATION, len(samples), spacing):
        samples[n] = rng.integers(1024, 2048, 2) * rng.choice([-1, 1], 2)
    slots = {slot: (b, b + 16) for slot, b in enumerate([-9, -4, -1, 0, 1, 6, 11, 16])}
    writes = slot_writes(slots, 8) + loop_writes(0)
    result = chn.run(samples, [(-1, writes)], coef, taps, trace=True, release=RELEASE)
    save_case("impulse", samples, writes, result.outputs, steady_status("impulse", result, frames))
    print(f"impulse: {frames} frames, {len(result.outputs)} outputs, locked {result.locked:02x}")

    y_re, y_im = chn.filter_bank(samples, coef, taps)
    u_re, u_im = chn.fft_input(y_re, y_im)
    live = range(2 * taps - 1, frames)
    nonzero = [int(np.count_nonzero(u_re[f] | u_im[f])) for f in live]
    x_re, x_im = chn.fft64(u_re, u_im)
    equal = all(len({chn.capture(x_re, x_im, f, q) for q in range(chn.BRANCHES)}) == 1 for f in live)
    print(f"  nonzero FFT inputs per live frame {min(nonzero)} to {max(nonzero)}, all bins equal {equal}")
    if not equal:
        raise RuntimeError("impulse: the bins of a live frame differ")
    return result


COMMIT_WINDOW = (494, 505)


def commit(coef, taps, verbose):
    frames = 1000
    rng = np.random.default_rng(4)
    channels = occupied(8, range(-15, 16, 2), rng)
    band, timing = sub_band(frames, 8, channels, rng)
    samples = quantize(band)

    # Slot 1 moves, 2 stops, 6 starts, 3 changes its channel number only and 0 its step only.
    # Slots 1 and 6 get steps 2% off, so that their lock flags stay clear whatever the boundary.
    before = {0: (-7, 9), 1: (-3, 13), 2: (1, 16), 3: (3, 18), 4: (5, 21), 5: (9, 24)}
    after = {0: (-7, 9), 1: (-11, 19), 3: (3, 30), 4: (5, 21), 5: (9, 24), 6: (13, 26)}
    writes = slot_writes(before, 8) + loop_writes(0)
    changes = [(slot, slot_config(after, slot)) for slot in range(chn.SLOTS)
               if slot_config(after, slot) != slot_config(before, slot)]
    changes += [(0x08, step_value(8) + 4), (0x09, step_value(8, 0.02)), (0x0E, step_value(8, -0.02))]

    first = chn.run(samples, [(-1, writes)], coef, taps, trace=True, release=RELEASE)
    folder = save_case("commit", samples, writes, first.outputs, first.locked)
    write_hex(folder / "config2.hex", config_items(changes), 6)
    write_hex(folder / "range.hex", list(COMMIT_WINDOW), 4)
    print(f"commit: {frames} frames, locked {first.locked:02x} without the second commit, "
          f"{first.flags[COMMIT_WINDOW[0]]:02x} at frame {COMMIT_WINDOW[0]}")

    status = set()
    for boundary in range(COMMIT_WINDOW[0], COMMIT_WINDOW[1] + 1):
        variant = chn.run(samples, [(-1, writes), (boundary, changes)], coef, taps, trace=True, release=RELEASE)
        write_hex(folder / f"expect_g{boundary:03d}.hex", output_items(variant.outputs), 12)
        status.add(steady_status("commit", variant, frames))
    if len(status) != 1:
        raise RuntimeError(f"commit: lock status depends on the boundary: {sorted(status)}")
    write_hex(folder / "status.hex", [status.pop()], 2, marker=False)
    print(f"  boundaries {COMMIT_WINDOW[0]} to {COMMIT_WINDOW[1]}, locked {variant.locked:02x} after the second commit")
    lock_summary(variant, after, timing, taps, frames)
    if verbose:
        settle_table(variant, before, timing, taps, COMMIT_WINDOW[0], stride=50)
        settle_table(variant, after, timing, taps, frames, start=COMMIT_WINDOW[1] + 1, stride=50)
    return variant


BUILDERS = {
    "workload8": workload8,
    "raster6": raster6,
    "impulse": impulse,
    "same_bin": same_bin,
    "commit": commit,
}


# ============================================================================
# Check
# ============================================================================

def check_case(folder, coef, taps, rng):
    """Rerun the model from a case's own files; False on any mismatch."""
    if not (folder / "input.hex").exists():
        print(f"FAIL {folder.name}: no vectors")
        return False
    samples = read_samples(folder / "input.hex")
    writes = read_config(folder / "config.hex")
    passed = True

    expected = {"expect.hex": [(-1, writes)]}
    if (folder / "range.hex").exists():
        first, last = read_hex(folder / "range.hex")
        changes = read_config(folder / "config2.hex")
        for boundary in range(first, last + 1):
            expected[f"expect_g{boundary:03d}.hex"] = [(-1, writes), (boundary, changes)]

    status_lines = (folder / "status.hex").read_text().split()
    if len(status_lines) != 1 or len(status_lines[0]) != 2:
        print(f"FAIL {folder.name}/status.hex is not one line of two hex digits")
        return False
    status = int(status_lines[0], 16)
    status_run = max(expected, key=lambda name: name != "expect.hex")
    depth = chn.BRANCHES * taps
    histories = {
        "zero": None,
        "random": rng.integers(-2048, 2048, (depth, 2)),
        "all-ones": np.full((depth, 2), -1, dtype=np.int64),
        "full-scale": np.full((depth, 2), -2048, dtype=np.int64),
    }

    # Live frames must not see the history at the filter bank output itself,
    # because the prototype's outer taps are too small for the outputs to show it.
    first_live = 2 * taps - 1
    reference_re, reference_im = chn.filter_bank(samples, coef, taps)
    for label, history in histories.items():
        y_re, y_im = chn.filter_bank(samples, coef, taps, history)
        if (y_re[first_live:] != reference_re[first_live:]).any() or (y_im[first_live:] != reference_im[first_live:]).any():
            print(f"FAIL {folder.name}: live filter bank output depends on the {label} history")
            passed = False

    for name, commits in expected.items():
        reference = read_hex(folder / name)
        for label, history in histories.items():
            result = chn.run(samples, commits, coef, taps, history=history, trace=name == status_run, release=RELEASE)
            if output_items(result.outputs) != reference:
                print(f"FAIL {folder.name}/{name} with {label} history")
                passed = False
            if name == status_run and result.locked != status:
                print(f"FAIL {folder.name}/status.hex {status:02x}, model {result.locked:02x}")
                passed = False
            if name == status_run and len(set(result.flags[-33:])) != 1:
                print(f"FAIL {folder.name}: lock flags change within the last 32 frames")
                passed = False
    if (folder / "range.hex").exists():
        passed &= restart_isolation(folder.name, samples, writes, changes, range(first, last + 1), coef, taps)

    print(f"{'PASS' if passed else 'FAIL'} {folder.name}: {len(expected)} expectation files, "
          f"{len(histories)} pre-reset histories")
    return passed


def restart_isolation(name, samples, writes, changes, boundaries, coef, taps):
    """A slot restarted at boundary g sees only its new bin, from frame g + 1 on.

    Each restarted slot is rerun alone from a fresh state on the captures of
    its new bin, and its outputs after g must equal those of the whole chain.
    """
    x_re, x_im = chn.fft64(*chn.fft_input(*chn.filter_bank(samples, coef, taps)))
    shadow = dict(chn.REGISTER_RESET)
    chn.apply_writes(shadow, writes)
    before = chn.Settings(shadow)
    chn.apply_writes(shadow, changes)
    after = chn.Settings(shadow)
    moved = [slot for slot in range(chn.SLOTS) if after.enable[slot] and chn.restarts(after, before, slot, RELEASE)]
    if not moved:
        print(f"FAIL {name}: the second commit restarts no enabled slot")
        return False

    passed = True
    for boundary in boundaries:
        result = chn.run(samples, [(-1, writes), (boundary, changes)], coef, taps, release=RELEASE)
        for slot in moved:
            fresh = chn.Slot(after.gain0)
            alone = []
            for frame in range(boundary + 1, x_re.shape[0]):
                value = chn.capture(x_re, x_im, frame, after.bin[slot])
                output = fresh.sweep(*value, after, slot)
                if output is not None:
                    alone.append((frame, slot, after.chan[slot], int(output[2]), output[0], output[1]))
            chain = [row for row in result.outputs if row[1] == slot and row[0] > boundary]
            if chain != alone or not chain:
                print(f"FAIL {name}: slot {slot} after boundary {boundary} differs from a fresh start on bin {after.bin[slot]}")
                passed = False
    print(f"{'PASS' if passed else 'FAIL'} {name}: slots {moved} restart clean at {len(boundaries)} boundaries")
    return passed


# ============================================================================
# Unit dumps
# ============================================================================

def dump_case(folder, output, coef, taps):
    """FFT input and output of every frame, one {re, im} word a line."""
    samples = read_samples(folder / "input.hex")
    u_re, u_im = chn.fft_input(*chn.filter_bank(samples, coef, taps))
    x_re, x_im = chn.fft64(u_re, u_im)
    output.mkdir(parents=True, exist_ok=True)
    for name, (re_part, im_part) in (("fft_in.hex", (u_re, u_im)), ("fft_out.hex", (x_re, x_im))):
        words = [(int(r) & 0xFFFF) << 16 | (int(i) & 0xFFFF) for r, i in zip(re_part.ravel(), im_part.ravel())]
        (output / name).write_text("\n".join(f"{word:08x}" for word in words) + "\n")
    print(f"{folder.name}: {u_re.shape[0]} frames to {output}")


def main():
    global CASES, RELEASE
    parser = argparse.ArgumentParser(description="Generate or check the testbench vectors.")
    parser.add_argument("cases", nargs="*", default=list(BUILDERS), help="case names (default: all)")
    parser.add_argument("--check", action="store_true", help="rerun the model on the committed vectors")
    parser.add_argument("--verbose", action="store_true", help="print the lock detector settling")
    parser.add_argument("--dump", type=pathlib.Path, help="write FFT input and output words to this folder")
    parser.add_argument("--release", choices=chn.RELEASES, default=RELEASE, help="restart rule of the release")
    parser.add_argument("--folder", type=pathlib.Path, default=CASES, help="folder of the case folders")
    arguments = parser.parse_args()
    CASES, RELEASE = arguments.folder, arguments.release

    taps, coef = chn.read_coefficients()
    if taps != chn.read_taps():
        print(f"FAIL coefficient package has {taps} taps, chn_pkg has {chn.read_taps()}")
        return 1

    if arguments.dump is not None:
        for name in arguments.cases:
            dump_case(CASES / name, arguments.dump / name, coef, taps)
        return 0

    if arguments.check:
        rng = np.random.default_rng(1)
        results = [check_case(CASES / name, coef, taps, rng) for name in arguments.cases]
        return 0 if all(results) else 1

    for name in arguments.cases:
        BUILDERS[name](coef, taps, arguments.verbose)
    return 0


if __name__ == "__main__":
    sys.exit(main())
