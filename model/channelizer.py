#!/usr/bin/env python3
# ============================================================================
# channelizer.py: bit-exact model of the channelizer datapath
# ============================================================================

import math
import pathlib
import re

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[1]
PACKAGE = REPO / "rtl" / "chn_pkg.sv"
COEFFICIENT_PACKAGE = REPO / "rtl" / "chn_coef_pkg.sv"

BRANCHES = 64
DECIMATION = 32
SLOTS = 8

PHASE_ONE = 1 << 16
PHASE_MAX = (1 << 18) - 1


# ============================================================================
# Rounding and saturation
# ============================================================================

def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    halfway = 1 << (shift - 1)
    return quotient + ((remainder > halfway) | ((remainder == halfway) & ((quotient & 1) == 1)))


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


# ============================================================================
# Coefficients
# ============================================================================

def read_taps(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", pathlib.Path(path).read_text())
    if match is None:
        raise ValueError(f"no TAPS in {path}")
    return int(match.group(1))


def read_coefficients(path=COEFFICIENT_PACKAGE):
    text = pathlib.Path(path).read_text()
    body = text[text.index("'{"):text.index("};")]
    values = [int(sign + digits) for sign, digits in re.findall(r"(-?)14'sd(\d+)", body)]
    if len(values) % BRANCHES:
        raise ValueError(f"{path} holds {len(values)} coefficients")
    return len(values) // BRANCHES, np.array(values, dtype=np.int64)


# ============================================================================
# Filter bank
# ============================================================================

def filter_bank(samples, coef, taps, history=None):
    """Branch outputs y[f, k] of every whole frame, as (re, im) int64 arrays.

    samples holds [I, Q] rows from sample 0. history holds the 64 * taps
    samples with indices -64 * taps to -1, zero if not given.
    """
    samples = np.asarray(samples, dtype=np.int64)
    frames = len(samples) // DECIMATION
    depth = BRANCHES * taps
    if history is None:
        history = np.zeros((depth, 2), dtype=np.int64)
    padded = np.concatenate([np.asarray(history, dtype=np.int64), samples[:frames * DECIMATION]])

    frame = np.arange(frames)[:, None, None]
    branch = np.arange(BRANCHES)[None, :, None]
    tap = np.arange(taps)[None, None, :]
    index = DECIMATION * frame + DECIMATION - 1 - branch - BRANCHES * tap + depth
    weights = coef.reshape(taps, BRANCHES).T[None, :, :]

    acc_re = (padded[index, 0] * weights).sum(axis=2)
    acc_im = (padded[index, 1] * weights).sum(axis=2)
    y_re = rhu(acc_re, 9)
    y_im = rhu(acc_im, 9)
    assert np.abs(y_re).max(initial=0) < (1 << 15) and np.abs(y_im).max(initial=0) < (1 << 15)
    return y_re, y_im


def fft_input(y_re, y_im):
    return y_re[:, ::-1].copy(), y_im[:, ::-1].copy()


# ============================================================================
# FFT
# ============================================================================

def half(value):
    return sat(rhe(value, 1), 16)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(length, exponent):
    angle = 2.0 * math.pi * exponent / length
    return round_half_away(math.cos(angle) * 16384), round_half_away(-math.sin(angle) * 16384)


def tmul(a_re, a_im, w_re, w_im):
    product_re = a_re * w_re - a_im * w_im
    product_im = a_re * w_im + a_im * w_re
    return sat(rhe(product_re, 14), 16), sat(rhe(product_im, 14), 16)


def bitrev6(position):
    return int(f"{position:06b}"[::-1], 2)


def fft64(u_re, u_im):
    """Radix-2^2 FFT of every frame, (re, im) in output position order."""
    frames = u_re.shape[0]
    v_re = np.asarray(u_re, dtype=np.int64).copy()
    v_im = np.asarray(u_im, dtype=np.int64).copy()

    for length in (64, 16, 4):
        blocks = BRANCHES // length
        quarter = length // 4

        # BF2I
        r = v_re.reshape(frames, blocks, 2, length // 2)
        i = v_im.reshape(frames, blocks, 2, length // 2)
        r = np.stack([half(r[:, :, 0] + r[:, :, 1]), half(r[:, :, 0] - r[:, :, 1])], axis=2)
        i = np.stack([half(i[:, :, 0] + i[:, :, 1]), half(i[:, :, 0] - i[:, :, 1])], axis=2)

        # BF2II, lower half rotated by -j
        r = r.reshape(frames, blocks, 2, 2, quarter)
        i = i.reshape(frames, blocks, 2, 2, quarter)
        a_re, b_re = r[:, :, :, 0], r[:, :, :, 1].copy()
        a_im, b_im = i[:, :, :, 0], i[:, :, :, 1].copy()
        b_re[:, :, 1], b_im[:, :, 1] = i[:, :, 1, 1], -r[:, :, 1, 1]
        r = np.stack([half(a_re + b_re), half(a_re - b_re)], axis=3)
        i = np.stack([half(a_im + b_im), half(a_im - b_im)], axis=3)
        v_re = r.reshape(frames, BRANCHES)
        v_im = i.reshape(frames, BRANCHES)

        # Twiddles
        if length > 4:
            position = np.arange(length)
            k1 = position // (length // 2)
            k2 = (position // quarter) % 2
            n3 = position % quarter
            table = np.array([twiddle(length, m) for m in n3 * (k1 + 2 * k2)], dtype=np.int64)
            w_re = np.tile(table[:, 0], blocks)
            w_im = np.tile(table[:, 1], blocks)
            v_re, v_im = tmul(v_re, v_im, w_re, w_im)

    return v_re, v_im


# ============================================================================
# Bin selection
# ============================================================================

POSITION_OF_BIN = [bitrev6(q) for q in range(BRANCHES)]


def capture(x_re, x_im, frame, bin_index):
    """Value that a slot on bin_index takes from frame (rows of fft64)."""
    position = POSITION_OF_BIN[bin_index]
    value_re = int(x_re[frame, position])
    value_im = int(x_im[frame, position])
    if frame % 2 == 1 and bin_index % 2 == 1:
        return sat(-value_re, 16), sat(-value_im, 16)
    return value_re, value_im


# ============================================================================
# Registers
# ============================================================================

REGISTER_RESET = {
    **{slot: 0x0000 for slot in range(0x00, 0x10)},
    0x10: 0x0000,
    0x11: 0x1A04,
    0x12: 0x0100,
    0x13: 0x0400,
    0x14: 0x000A,
}
COMMIT = 0x1F


class Settings:
    """Active configuration decoded from a register image."""

    def __init__(self, registers):
        self.enable = [bool(registers[s] >> 15 & 1) for s in range(SLOTS)]
        self.chan = [registers[s] >> 8 & 0x1F for s in range(SLOTS)]
        self.bin = [registers[s] & 0x3F for s in range(SLOTS)]
        self.step = [registers[0x08 + s] & 0xFFFF for s in range(SLOTS)]
        self.lane = registers[0x10] & 0x3
        self.kp_shift = registers[0x11] & 0x1F
        self.ki_shift = registers[0x11] >> 5 & 0x1F
        self.agc_shift = registers[0x11] >> 10 & 0xF
        self.target = registers[0x12] & 0x3FF
        self.gain0 = registers[0x13] & 0xFFF
        self.lock_thr = registers[0x14] & 0xFFFF


def core_reset_settings():
    registers = dict(REGISTER_RESET)
    for slot in range(SLOTS):
        registers[slot] = 0
    registers[0x10] = 0
    return Settings(registers)


# ============================================================================
# Resampler, AGC and timing loop
# ============================================================================

def farrow(s0, s1, s2, s3, mu):
    c3 = -s0 + 3 * s1 - 3 * s2 + s3
    c2 = 3 * s0 - 6 * s1 + 3 * s2
    c1 = -2 * s0 - 3 * s1 + 6 * s2 - s3
    c0 = 6 * s1
    d2 = c2 + rhu(c3 * mu, 16)
    d1 = c1 + rhu(d2 * mu, 16)
    d0 = c0 + rhu(d1 * mu, 16)
    return sat(rhu(d0 * 10923, 16), 16)


class Slot:
    """State of one resampler slot."""

    def __init__(self, gain0):
        self.restart(gain0)

    def restart(self, gain0):
        self.window_i = [0, 0, 0]
        self.window_q = [0, 0, 0]
        self.fill = 0
        self.phase = 0
        self.on_time = True
        self.previous_on = (0, 0)
        self.previous_mid = (0, 0)
        self.integrator = 0
        self.average = 0
        self.locked = False
        self.gain = gain0
        self.error = 0
        self.difference = 0
        self.mu = 0

    def shift(self, sample_i, sample_q):
        self.window_i = [self.window_i[1], self.window_i[2], sample_i]
        self.window_q = [self.window_q[1], self.window_q[2], sample_q]

    def sweep(self, sample_i, sample_q, settings, slot):
        """Take one bin sample; return (oi, oq, strobe) or None."""
        if self.fill < 3:
            self.fill += 1
            self.shift(sample_i, sample_q)
            return None

        if self.phase >= PHASE_ONE:
            self.phase -= PHASE_ONE
            self.shift(sample_i, sample_q)
            return None

        # Interpolant
        mu = self.phase
        self.mu = mu
        zi = farrow(*self.window_i, sample_i, mu)
        zq = farrow(*self.window_q, sample_q, mu)

        # AGC
        oi = sat(rhu(zi * self.gain, 12), 10)
        oq = sat(rhu(zq * self.gain, 12), 10)
        magnitude = abs(oi) + abs(oq)
        self.gain = clamp(self.gain + ((settings.target - magnitude) >> settings.agc_shift), 1, 4095)

        # Gardner detector and lock detector
        strobe = self.on_time
        if strobe:
            mid_i, mid_q = self.previous_mid
            error = mid_i * (self.previous_on[0] - oi) + mid_q * (self.previous_on[1] - oq)
            self.previous_on = (oi, oq)
            self.difference = magnitude - (abs(mid_i) + abs(mid_q))
            self.average += self.difference - (self.average >> 8)
            assert -(1 << 19) <= self.average < (1 << 19)
            self.locked = (self.average >> 8) >= settings.lock_thr
        else:
            error = 0
            self.previous_mid = (oi, oq)
        self.on_time = not self.on_time

        # PI filter
        assert -(1 << 21) <= error < (1 << 21)
        self.integrator = sat(self.integrator + rhu(error, settings.ki_shift), 13)
        control = sat(self.integrator + rhu(error, settings.kp_shift), 13)
        if strobe:
            self.error = error

        # NCO
        self.phase = clamp(self.phase + settings.step[slot] + control, 0, PHASE_MAX)
        self.shift(sample_i, sample_q)
        return oi, oq, strobe


# ============================================================================
# Whole chain
# ============================================================================

class Result:
    def __init__(self):
        self.outputs = []
        self.restart_frame = None
        self.locked = 0
        self.gains = [0] * SLOTS
        self.flags = []
        self.trace = []


def lock_flags(slots):
    return sum(int(slot.locked) << index for index, slot in enumerate(slots))


STATUS = 0x20


def status_word(locked, overflow, pending, release="1.1"):
    """STATUS read value: lock flags, commit pending and overflow.

    pending is the ring side's handshake state after the edge that captures
    the read's data word. Releases before 1.4 read 0 in bit 1.
    """
    if release not in RELEASES:
        raise ValueError(f"release {release} is none of {', '.join(RELEASES)}")
    word = (locked & 0xFF) << 8 | int(bool(overflow))
    if release == "1.4":
        word |= int(bool(pending)) << 1
    return word


def apply_writes(registers, writes):
    for address, data in writes:
        if address in registers:
            registers[address] = data


RELEASES = ("1.0", "1.1", "1.4")


def restarts(settings, active, slot, release):
    """True where a commit from active to settings restarts the slot.

    Release 1.0 restarts a slot on a new enable or bin, and release 1.1 also
    on a new step.
    """
    if release not in RELEASES:
        raise ValueError(f"release {release} is none of {', '.join(RELEASES)}")
    changed = settings.enable[slot] != active.enable[slot] or settings.bin[slot] != active.bin[slot]
    if release != "1.0":
        changed = changed or settings.step[slot] != active.step[slot]
    return changed


def run(samples, commits, coef, taps, history=None, trace=False, release="1.0"):
    """Run the chain on samples with a list of (boundary, writes) commits.

    A commit at boundary g copies the shadow registers after its writes at
    the end of frame g, so frame g + 1 is the first to use them. Boundary
    -1 stands for a commit that lands before any frame has left the FFT and
    so applies from frame 0. With trace set, the result also holds the lock
    flags after every frame and a row for every on-time interpolant.

    A later commit that changes the lane restarts the engine at its boundary.
    The run then ends without sweeping frame g, and restart_frame holds g.
    The new lane's samples are a new run whose first commit holds every
    write so far. The release selects the restart rule of restarts().
    """
    y_re, y_im = filter_bank(samples, coef, taps, history)
    x_re, x_im = fft64(*fft_input(y_re, y_im))
    frames = x_re.shape[0]
    first_live = 2 * taps - 1

    shadow = dict(REGISTER_RESET)
    active = core_reset_settings()
    slots = [Slot(active.gain0) for _ in range(SLOTS)]
    pending = {}
    for boundary, writes in commits:
        pending.setdefault(boundary, []).append(writes)

    result = Result()
    for frame in range(frames):

        # Commit at the previous boundary
        for writes in pending.get(frame - 1, []):
            apply_writes(shadow, writes)
            settings = Settings(shadow)
            for slot in range(SLOTS):
                if restarts(settings, active, slot, release):
                    slots[slot].restart(settings.gain0)
            active = settings

        # A commit at the end of this frame that changes the lane restarts the
        # engine, and this frame is not swept
        image = dict(shadow)
        for writes in pending.get(frame, []):
            apply_writes(image, writes)
        if Settings(image).lane != active.lane:
            result.restart_frame = frame
            break

        # Sweep
        for slot in range(SLOTS):
            if frame < first_live or not active.enable[slot]:
                continue
            value_i, value_q = capture(x_re, x_im, frame, active.bin[slot])
            output = slots[slot].sweep(value_i, value_q, active, slot)
            if output is None:
                continue
            oi, oq, strobe = output
            result.outputs.append((frame, slot, active.chan[slot], int(strobe), oi, oq))
            if trace and strobe:
                state = slots[slot]
                result.trace.append((frame, slot, state.error, state.average, int(state.locked),
                                     state.gain, state.integrator, state.mu))

        if trace:
            result.flags.append(lock_flags(slots))

    result.locked = lock_flags(slots)
    result.gains = [slots[s].gain for s in range(SLOTS)]
    return result
