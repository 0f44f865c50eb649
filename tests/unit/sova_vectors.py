#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sova_vectors.py  Reference vectors for the detector testbench
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from collections import deque
from pathlib import Path

RELIABILITY_MAX     = 31
METRIC_MODULUS      = 512
SAMPLE_MIN          = -32
SAMPLE_MAX          = 31
BRANCH_SPREAD_BOUND = 64
METRIC_SPREAD_BOUND = 128
DIFFERENCE_BOUND    = 168
PIPELINE_STAGES     = 5


# ----------------------------------------------------------------------------
# Detector model
# ----------------------------------------------------------------------------

def branch_metric(ideal, sample):
    if ideal == 0:
        return 0
    if ideal == 16:
        return 8 - sample
    return 8 + sample


def signed_metric(value):
    value %= METRIC_MODULUS
    if value >= METRIC_MODULUS // 2:
        value -= METRIC_MODULUS
    return value


class Detector:
    def __init__(self, depth):
        self.depth              = depth
        self.largest_spread     = 0
        self.largest_difference = 0
        self.reset()

    def reset(self):
        self.sample        = 0
        self.branch        = {0: 0, 16: 0, -16: 0}
        self.metric        = [0] * 4
        self.exact_metric  = [0] * 4
        self.decision      = [0] * 4
        self.delta         = [RELIABILITY_MAX] * 4
        self.bits          = [[0] * self.depth for _ in range(4)]
        self.reliabilities = [[RELIABILITY_MAX] * self.depth for _ in range(4)]
        self.output        = (0, RELIABILITY_MAX)

    def step(self, sample):
        output = (self.bits[0][self.depth - 1], self.reliabilities[0][self.depth - 1])
        bits, reliabilities = self.exchange()
        metric, exact_metric, decision, delta = self.add_compare_select()
        branch = self.branch_metrics()

        self.output        = output
        self.bits          = bits
        self.reliabilities = reliabilities
        self.metric        = metric
        self.exact_metric  = exact_metric
        self.decision      = decision
        self.delta         = delta
        self.branch        = branch
        self.sample        = sample

    def branch_metrics(self):
        branch = {ideal: branch_metric(ideal, self.sample) for ideal in (0, 16, -16)}
        spread = max(branch.values()) - min(branch.values())
        assert spread <= BRANCH_SPREAD_BOUND, f"branch metric spread {spread}"
        return branch

    def add_compare_select(self):
        metric       = [0] * 4
        exact_metric = [0] * 4
        decision     = [0] * 4
        delta        = [0] * 4
        for state in range(4):
            new_bit      = state >> 1
            previous_bit = state & 1
            candidates   = []
            exact        = []
            for x in (0, 1):
                predecessor = 2 * previous_bit + x
                ideal       = 16 * (new_bit - x)
                candidates.append((self.metric[predecessor] + self.branch[ideal]) % METRIC_MODULUS)
                exact.append(self.exact_metric[predecessor] + self.branch[ideal])

            difference       = signed_metric(candidates[1] - candidates[0])
            exact_difference = exact[1] - exact[0]
            assert abs(exact_difference) <= DIFFERENCE_BOUND, f"candidate difference {exact_difference}"
            assert difference == exact_difference
            self.largest_difference = max(self.largest_difference, abs(difference))

            survivor            = 1 if difference < 0 else 0
            metric[state]       = candidates[survivor]
            exact_metric[state] = exact[survivor]
            decision[state]     = survivor
            delta[state]        = min(abs(difference), RELIABILITY_MAX)

        spread = max(exact_metric) - min(exact_metric)
        assert spread <= METRIC_SPREAD_BOUND, f"path metric spread {spread}"
        self.largest_spread = max(self.largest_spread, spread)
        return metric, exact_metric, decision, delta

    def exchange(self):
        bits          = []
        reliabilities = []
        for state in range(4):
            x            = self.decision[state]
            delta        = self.delta[state]
            previous_bit = state & 1
            kept         = 2 * previous_bit + x
            other        = 2 * previous_bit + 1 - x
            state_bits          = [x]
            state_reliabilities = [delta]
            for j in range(1, self.depth):
                kept_bit         = self.bits[kept][j - 1]
                kept_reliability = self.reliabilities[kept][j - 1]
                state_bits.append(kept_bit)
                if kept_bit != self.bits[other][j - 1]:
                    state_reliabilities.append(min(kept_reliability, delta))
                else:
                    state_reliabilities.append(kept_reliability)
            bits.append(state_bits)
            reliabilities.append(state_reliabilities)
        return bits, reliabilities


def reachable_bounds():
    """Largest path metric spread and |D| over every sample sequence from reset."""
    start   = (0, 0, 0, 0)
    seen    = {start}
    pending = deque([start])
    largest_spread     = 0
    largest_difference = 0
    while pending:
        metric = pending.popleft()
        for sample in range(SAMPLE_MIN, SAMPLE_MAX + 1):
            survivors = []
            for state in range(4):
                new_bit      = state >> 1
                previous_bit = state & 1
                candidates   = [metric[2 * previous_bit + x] + branch_metric(16 * (new_bit - x), sample)
                                for x in (0, 1)]
                difference   = candidates[1] - candidates[0]
                largest_difference = max(largest_difference, abs(difference))
                survivors.append(candidates[1] if difference < 0 else candidates[0])

            # Metrics are compared only by difference, so keep them relative to the lowest
            lowest     = min(survivors)
            normalized = tuple(value - lowest for value in survivors)
            largest_spread = max(largest_spread, max(normalized))
            if normalized not in seen:
                seen.add(normalized)
                pending.append(normalized)

    assert largest_spread <= METRIC_SPREAD_BOUND, f"reachable spread {largest_spread}"
    assert largest_difference <= DIFFERENCE_BOUND, f"reachable difference {largest_difference}"
    return largest_spread, largest_difference


# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------

def clip(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def make_samples(rng, count):
    bits    = [0, 0]
    samples = []
    clean   = []
    while len(samples) < count:
        kind   = rng.choice(("clean", "noisy", "noisy", "noisy", "zero", "saturated"))
        length = rng.randint(20, 250)
        sigma  = rng.uniform(1.5, 9.0)
        for _ in range(length):
            bit   = rng.getrandbits(1)
            ideal = 16 * (bit - bits[-2])
            bits.append(bit)
            if kind == "clean":
                value = ideal
            elif kind == "noisy":
                value = round(ideal + rng.gauss(0.0, sigma))
                if rng.random() < 0.02:
                    value = rng.choice((SAMPLE_MIN, SAMPLE_MAX))
            elif kind == "zero":
                value = round(rng.gauss(0.0, 1.0))
            else:
                value = rng.choice((SAMPLE_MIN, SAMPLE_MAX, round(ideal * 2.2)))
            samples.append(clip(value))
            clean.append(kind == "clean")
    return bits[2:count + 2], samples[:count], clean[:count]


# ----------------------------------------------------------------------------
# Cycles
# ----------------------------------------------------------------------------

def make_cycles(rng, sample_count, reset_steps, scan_steps):
    """One (reset, scan_en, step, sample index or None) entry per clock cycle."""
    cycles = [(1, 0, 0, None)] * 3
    taken  = 0
    while taken < sample_count:
        if taken in reset_steps:
            cycles.append((1, 0, rng.getrandbits(1), None))
            cycles.append((1, 0, rng.getrandbits(1), None))

        roll = rng.random()
        if roll < 0.55:
            gap = 0
        elif roll < 0.95:
            gap = rng.randint(1, 3)
        else:
            gap = rng.randint(8, 40)
        for _ in range(gap):
            cycles.append((0, 0, 0, None))

        if taken in scan_steps:
            cycles.append((0, 1, rng.getrandbits(1), taken))
        else:
            cycles.append((0, 0, 1, taken))
        taken += 1

    for _ in range(5):
        cycles.append((0, 0, 0, None))
    return cycles


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write detector testbench vectors.")
    parser.add_argument("--depth", type=int, default=12)
    parser.add_argument("--samples", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    reachable_spread, reachable_difference = reachable_bounds()

    rng = random.Random(args.seed)
    latency = args.depth + PIPELINE_STAGES

    bits, samples, clean = make_samples(rng, args.samples)
    reset_steps = {args.samples // 3}
    scan_steps  = set(range(args.samples // 2, args.samples // 2 + 12))
    cycles      = make_cycles(rng, args.samples, reset_steps, scan_steps)

    detector = Detector(args.depth)
    inputs   = []
    expected = []
    epoch    = []
    checked  = 0
    errors   = 0
    for reset, scan_en, step, index in cycles:
        if index is None:
            sample = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
        else:
            sample = samples[index]

        if reset:
            detector.reset()
            epoch = []
        elif step or scan_en:
            detector.step(sample)
            epoch.append(index)
            if len(epoch) > latency:
                source = epoch[-1 - latency]
                if clean[source] and source >= 2 * args.depth:
                    checked += 1
                    errors  += detector.output[0] != bits[source]

        word = (reset << 8) | (scan_en << 7) | (step << 6) | (sample & 0x3F)
        inputs.append(f"{word:03x}")
        decision, reliability = detector.output
        expected.append(f"{(decision << 5) | reliability:02x}")

    # Alignment check: a latency off by one step gives half the decisions wrong.
    if checked == 0 or errors > checked // 20:
        print(f"sova_vectors: {errors} of {checked} clean decisions wrong", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "sova_input.hex").write_text("\n".join(inputs) + "\n")
    (args.out / "sova_expected.hex").write_text("\n".join(expected) + "\n")
    print(f"sova_vectors: depth {args.depth}, {len(cycles)} cycles, {args.samples} samples, "
          f"{errors} of {checked} clean decisions wrong, largest spread {detector.largest_spread}, "
          f"largest |D| {detector.largest_difference} (reachable {reachable_spread} and {reachable_difference})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
