#!/usr/bin/env python3
# ============================================================================
# fifo_depth.py: input FIFO occupancy under the lane burst limit
# ============================================================================

import argparse
import sys

import numpy as np

FRAME_SAMPLES = 32
FRAME_READ = 64
DEPTH = 16


# ============================================================================
# Burst limit
# ============================================================================

def legal(arrivals, burst):
    """True if every window of W cycles holds at most ceil(W / 2) + burst samples.

    With D(t) = 2 A(t) - t over the prefix count A, the limit is the same as
    D(e) - D(s) <= 2 burst + 1 for every s < e, whatever the parity of e - s.
    """
    level = np.concatenate([[0], np.cumsum(2 * np.asarray(arrivals, dtype=np.int64) - 1)])
    rise = level - np.minimum.accumulate(level)
    return int(rise.max()) <= 2 * burst + 1


class Bucket:
    """Incremental form of the limit, for generators that build a pattern cycle by cycle."""

    def __init__(self, burst):
        self.limit = 2 * burst + 1
        self.level = 0
        self.lowest = 0

    def allows(self):
        return self.level + 1 - self.lowest <= self.limit

    def take(self, sample):
        self.level += 1 if sample else -1
        self.lowest = min(self.lowest, self.level)


# ============================================================================
# FIFO and engine schedule
# ============================================================================

def simulate(arrivals, latency):
    """Worst FIFO occupancy for one arrival pattern, and the frames read.

    A lane sample in cycle c needs a free entry at the start of c, because a
    pop in the same cycle does not make room, so the occupancy it sees counts
    itself and the samples that arrived before c and are not yet popped. A
    sample popped in cycle c is written to the history in c + latency.
    Sample j of frame g + 1 may be written only after branch 63 - j of frame g
    was read, in cycle S_g + j of a read that starts in S_g. A read starts
    once every sample of its frame is written and the previous read has ended.
    """
    arrived = 0
    popped = 0
    read_start = []
    last_write = None
    worst = 0
    cycles = len(arrivals) + 4 * FRAME_READ

    for cycle in range(cycles):

        # Read start
        frame = len(read_start)
        if last_write is not None and last_write < cycle and popped >= FRAME_SAMPLES * (frame + 1):
            if frame == 0 or read_start[frame - 1] + FRAME_READ <= cycle:
                read_start.append(cycle)
                last_write = None

        # Arrival
        sample = cycle < len(arrivals) and arrivals[cycle]
        if sample:
            worst = max(worst, arrived - popped + 1)

        # Pop of a sample that arrived before this cycle
        if popped < arrived:
            frame, j = divmod(popped, FRAME_SAMPLES)
            ready = frame == 0 or (len(read_start) >= frame and read_start[frame - 1] + j < cycle + latency)
            if ready:
                popped += 1
                if popped % FRAME_SAMPLES == 0:
                    last_write = cycle + latency

        if sample:
            arrived += 1

    return worst, len(read_start)


# ============================================================================
# Arrival patterns
# ============================================================================

def greedy(length, burst, start, density, rng):
    """Take each cycle the limit allows with the given probability, from start on."""
    arrivals = np.zeros(length, dtype=np.int64)
    bucket = Bucket(burst)
    for cycle in range(length):
        sample = cycle >= start and bucket.allows() and rng.random() < density
        arrivals[cycle] = sample
        bucket.take(sample)
    return arrivals


def steady_pause_burst(length, burst, lead, pause):
    """Every second cycle for lead cycles, a pause, then the fastest legal traffic."""
    arrivals = np.zeros(length, dtype=np.int64)
    bucket = Bucket(burst)
    for cycle in range(length):
        if cycle < lead:
            sample = cycle % 2 == 0 and bucket.allows()
        elif cycle < lead + pause:
            sample = False
        else:
            sample = bucket.allows()
        arrivals[cycle] = sample
        bucket.take(sample)
    return arrivals


def periodic_bursts(length, burst, size, phase):
    """Back-to-back runs of size samples at the mean rate, cut back where the limit bites."""
    arrivals = np.zeros(length, dtype=np.int64)
    bucket = Bucket(burst)
    for cycle in range(length):
        sample = (cycle - phase) % (2 * size) < size and cycle >= phase and bucket.allows()
        arrivals[cycle] = sample
        bucket.take(sample)
    return arrivals


def climb(arrivals, burst, latency, rng, steps):
    """Move single samples while the limit holds and the occupancy does not drop."""
    best, _ = simulate(arrivals, latency)
    for _ in range(steps):
        candidate = arrivals.copy()
        ones = np.flatnonzero(candidate)
        zeros = np.flatnonzero(candidate == 0)
        candidate[rng.choice(ones)] = 0
        candidate[rng.choice(zeros)] = 1
        if not legal(candidate, burst):
            continue
        occupancy, _ = simulate(candidate, latency)
        if occupancy >= best:
            best = occupancy
            arrivals = candidate
    return best, arrivals


# ============================================================================
# Search
# ============================================================================

def worst_case(burst, arguments, rng):
    """Worst occupancy found for one burst allowance, by pattern family."""
    length = arguments.cycles
    patterns = []

    for phase in range(2):
        steady = np.zeros(length, dtype=np.int64)
        steady[phase::2] = 1
        patterns.append(("every second cycle", steady))

    for lead in range(0, 2 * FRAME_READ, 3):
        for pause in range(0, 4 * burst + 8, 2):
            patterns.append(("steady, pause, fastest", steady_pause_burst(length, burst, lead, pause)))

    for size in (2, 4, 8, 16, 32, 64):
        for phase in range(0, 2 * size, max(1, size // 4)):
            patterns.append(("periodic bursts", periodic_bursts(length, burst, size, phase)))

    for _ in range(arguments.random):
        start = int(rng.integers(0, 2 * FRAME_READ))
        patterns.append(("random", greedy(length, burst, start, rng.uniform(0.5, 1.0), rng)))

    worst = {}
    scored = []
    for label, arrivals in patterns:
        if not legal(arrivals, burst):
            raise RuntimeError(f"pattern '{label}' breaks the limit at B = {burst}")
        occupancy, frames = simulate(arrivals, arguments.latency)
        if frames != int(arrivals.sum()) // FRAME_SAMPLES:
            raise RuntimeError(f"pattern '{label}': {frames} frames read of {int(arrivals.sum()) // FRAME_SAMPLES}")
        worst[label] = max(worst.get(label, 0), occupancy)
        scored.append((occupancy, arrivals))

    scored.sort(key=lambda item: -item[0])
    worst["local search"] = 0
    for _, arrivals in scored[:arguments.climbs]:
        occupancy, _ = climb(arrivals, burst, arguments.latency, rng, arguments.steps)
        worst["local search"] = max(worst["local search"], occupancy)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Search the worst FIFO occupancy under the lane burst limit.")
    parser.add_argument("--bursts", type=int, nargs=2, default=(0, 16), metavar=("FIRST", "LAST"),
                        help="range of burst allowances B to search")
    parser.add_argument("--latency", type=int, default=1, help="cycles from a pop to its history write")
    parser.add_argument("--cycles", type=int, default=1200, help="length of each pattern")
    parser.add_argument("--random", type=int, default=200, help="random patterns for each B")
    parser.add_argument("--climbs", type=int, default=8, help="worst patterns improved by local search")
    parser.add_argument("--steps", type=int, default=300, help="local search steps for each of them")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    families = None
    largest = None
    rows = []
    for burst in range(arguments.bursts[0], arguments.bursts[1] + 1):
        worst = worst_case(burst, arguments, rng)
        families = families or list(worst)
        rows.append((burst, worst))
        if max(worst.values()) <= DEPTH:
            largest = burst
        print(f"B {burst:3d}  " + "  ".join(f"{worst[name]:3d}" for name in families)
              + f"  worst {max(worst.values()):3d}", flush=True)

    print()
    print("columns: " + ", ".join(families))
    if largest is None:
        print(f"FAIL no burst allowance keeps the occupancy within {DEPTH}")
        return 1
    print(f"largest B with a worst occupancy within {DEPTH}: {largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
