# ----------------------------------------------------------------------------
# tape.py  Read channel samples with noise and defects
# ----------------------------------------------------------------------------

import copy
import random

import numpy as np

from formats import TRACKS, TRACKS_PER_GROUP

LEVEL = 16
SAMPLE_MIN = -32
SAMPLE_MAX = 31

# The written data keep at most this many equal bits in a row in each
# interleave, as the channel code does. Longer runs leave PR4 paths unmerged
# beyond the survivor depth and show as false low reliability on clean tape.
INTERLEAVE_RUN_LIMIT = 4


def written_bits(rng, length):
    bits = np.zeros(length, dtype=np.int64)
    for k in range(length):
        bit = rng.getrandbits(1)
        if k >= 2 * INTERLEAVE_RUN_LIMIT:
            previous = bits[k - 2]
            if all(bits[k - 2 * j] == previous for j in range(1, INTERLEAVE_RUN_LIMIT + 1)):
                bit = 1 - previous
        bits[k] = bit
    return bits


def ideal_levels(bits):
    shifted = np.concatenate(([0, 0], bits[:-2]))
    return LEVEL * (bits - shifted)


def gaussian_noise(rng, shape, sigma):
    values = [round(rng.gauss(0.0, sigma)) for _ in range(int(np.prod(shape)))]
    return np.array(values, dtype=np.int64).reshape(shape)


def clip(values):
    return np.clip(values, SAMPLE_MIN, SAMPLE_MAX)


class Tape:
    """Samples of all tracks by position, before any clock group sees them."""

    def __init__(self, length, seed, noise=1.0):
        self.length = length
        self.noise = noise
        self.rng = random.Random(seed)
        self.bits = np.stack([written_bits(self.rng, length) for _ in range(TRACKS)], axis=1)
        self.levels = np.stack([ideal_levels(self.bits[:, track]) for track in range(TRACKS)],
                               axis=1)
        self.samples = clip(self.levels + gaussian_noise(self.rng, (length, TRACKS), noise))
        self.defects = []

    def copy(self):
        return copy.deepcopy(self)

    def add_defect(self, tracks, start, length, scale, noise, seed):
        """Scale the amplitude by scale and add noise over start to start + length - 1."""
        rng = random.Random(seed)
        end = min(start + length, self.length)
        for track in tracks:
            levels = self.levels[start:end, track]
            extra = gaussian_noise(rng, levels.shape, noise)
            scaled = np.array([round(scale * level) for level in levels], dtype=np.int64)
            self.samples[start:end, track] = clip(scaled + extra)
        self.defects.append((tuple(tracks), start, end - start, scale, noise))

    def add_weak_run(self, tracks, first, last, seed):
        """Flag exactly first to last on each track.

        The written bits alternate in each interleave from first to last + 2,
        and those samples sit 5 inside their nominal level of 16, so every
        single-bit competitor ends 6 from the survivor. The competitors of
        the last two samples end on clean samples, so they stay unflagged."""
        rng = random.Random(seed)
        end = last + 3
        for track in tracks:
            bits = self.bits[:, track]
            for k in range(first, end):
                bits[k] = 1 - bits[k - 2]
            self.levels[:, track] = ideal_levels(bits)
            levels = self.levels[first:end + 2, track]
            self.samples[first:end + 2, track] = clip(
                levels + gaussian_noise(rng, levels.shape, self.noise))
            weak = self.levels[first:end, track]
            self.samples[first:end, track] = weak - 5 * np.sign(weak)
        self.defects.append((tuple(tracks), first, last - first + 1, "weak", 0))

    def group_cycles(self, group, valid, fill_seed):
        """Bus contents of one group for a valid pattern: samples in position
        order on valid cycles and random data on the others."""
        rng = random.Random(fill_seed)
        columns = slice(TRACKS_PER_GROUP * group, TRACKS_PER_GROUP * (group + 1))
        data = np.zeros((len(valid), TRACKS_PER_GROUP), dtype=np.int64)
        position = 0
        for cycle, is_valid in enumerate(valid):
            if is_valid:
                data[cycle] = self.samples[position, columns]
                position += 1
            else:
                data[cycle] = [rng.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(TRACKS_PER_GROUP)]
        return data


def bus_word(is_valid, samples):
    word = int(bool(is_valid)) << 24
    for track, sample in enumerate(samples):
        word |= (int(sample) & 0x3F) << (6 * track)
    return word
