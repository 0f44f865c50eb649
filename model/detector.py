# ----------------------------------------------------------------------------
# detector.py  Soft-output Viterbi detector on the PR4 target
# ----------------------------------------------------------------------------

import numpy as np

from formats import RELIABILITY_MAX

METRIC_MODULUS = 512
SPREAD_BOUND = 128
DIFFERENCE_BOUND = 168

# State s = 2 b[k] + b[k-1] has predecessors 2 b[k-1] + x, x = b[k-2].
PREDECESSOR_0 = np.array([0, 2, 0, 2])
PREDECESSOR_1 = np.array([1, 3, 1, 3])
NEW_BIT = np.array([0, 0, 1, 1])


def signed_metric(value):
    return ((value + METRIC_MODULUS // 2) % METRIC_MODULUS) - METRIC_MODULUS // 2


class Detector:
    """Register-exchange SOVA for several tracks at once, one step a call."""

    def __init__(self, tracks, depth, check_bounds=True):
        self.tracks = tracks
        self.depth = depth
        self.check_bounds = check_bounds
        self.metrics = np.zeros((tracks, 4), dtype=np.int64)
        self.bits = np.zeros((tracks, 4, depth), dtype=np.int8)
        self.reliabilities = np.full((tracks, 4, depth), RELIABILITY_MAX, dtype=np.int64)
        self.rows = np.arange(tracks)[:, None]
        self.largest_spread = 0
        self.largest_difference = 0

    def step(self, samples):
        samples = np.asarray(samples, dtype=np.int64)

        # Branch metrics
        plus = 8 - samples
        minus = 8 + samples
        zero = np.zeros_like(samples)
        add_0 = np.where(NEW_BIT[None, :] == 1, plus[:, None], zero[:, None])
        add_1 = np.where(NEW_BIT[None, :] == 1, zero[:, None], minus[:, None])

        # Add, compare, select
        candidate_0 = (self.metrics[:, PREDECESSOR_0] + add_0) % METRIC_MODULUS
        candidate_1 = (self.metrics[:, PREDECESSOR_1] + add_1) % METRIC_MODULUS
        difference = signed_metric(candidate_1 - candidate_0)
        decision = difference < 0
        self.metrics = np.where(decision, candidate_1, candidate_0)
        delta = np.minimum(np.abs(difference), RELIABILITY_MAX)

        # Metric range
        if self.check_bounds:
            relative = signed_metric(self.metrics - self.metrics[:, :1])
            spread = int((relative.max(axis=1) - relative.min(axis=1)).max())
            largest = int(np.abs(difference).max())
            self.largest_spread = max(self.largest_spread, spread)
            self.largest_difference = max(self.largest_difference, largest)
            assert spread <= SPREAD_BOUND, f"path metric spread {spread}"
            assert largest <= DIFFERENCE_BOUND, f"metric difference {largest}"

        # Register exchange
        survivor = np.where(decision, PREDECESSOR_1, PREDECESSOR_0)
        other = np.where(decision, PREDECESSOR_0, PREDECESSOR_1)
        survivor_bits = self.bits[self.rows, survivor][:, :, :-1]
        other_bits = self.bits[self.rows, other][:, :, :-1]
        survivor_reliabilities = self.reliabilities[self.rows, survivor][:, :, :-1]
        bits = np.empty_like(self.bits)
        reliabilities = np.empty_like(self.reliabilities)
        bits[:, :, 0] = decision
        bits[:, :, 1:] = survivor_bits
        reliabilities[:, :, 0] = delta
        reliabilities[:, :, 1:] = np.where(survivor_bits != other_bits,
                                           np.minimum(survivor_reliabilities, delta[:, :, None]),
                                           survivor_reliabilities)
        self.bits = bits
        self.reliabilities = reliabilities

        return self.bits[:, 0, -1].copy(), self.reliabilities[:, 0, -1].copy()


def detect(samples, depth, check_bounds=True):
    """Run the detector over a (steps, tracks) array of samples taken since
    its reset. Row k of the result belongs to sample k: the register exchange
    gives it after step k + depth + 1, so the last depth + 1 rows stay empty
    (bit -1, reliability -1)."""
    samples = np.asarray(samples, dtype=np.int64)
    steps, tracks = samples.shape
    detector = Detector(tracks, depth, check_bounds)
    bits = np.full((steps, tracks), -1, dtype=np.int64)
    reliabilities = np.full((steps, tracks), -1, dtype=np.int64)
    lag = depth + 1
    for k in range(steps):
        bit, reliability = detector.step(samples[k])
        if k >= lag:
            bits[k - lag] = bit
            reliabilities[k - lag] = reliability
    return bits, reliabilities, detector
