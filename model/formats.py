# ----------------------------------------------------------------------------
# formats.py  FIFO words, records, history entries and registers
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from positions import POSITION_MASK, wrap

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TRACKS_PER_GROUP = 4
GROUPS = 4
TRACKS = TRACKS_PER_GROUP * GROUPS
SEGMENT_LENGTH = 256
MARKER_INTERVAL = 32
IDLE_CYCLES = 32
SLOT_ENTRIES = 2
RELIABILITY_MAX = 31
LENGTH_SATURATION = 32767
TABLE_SLOTS = 256

MARKER_PERIODIC = 0
MARKER_IDLE = 1
MARKER_START = 2
MARKER_STOP = 3

CLASS_OTHER = 0
CLASS_DROPOUT = 1
CLASS_SCRATCH = 2


def detector_latency(depth):
    return depth + 5


def detector_fill(depth):
    return 2 * depth + 5


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    threshold:       int = 8
    min_length:      int = 2
    close_gap:       int = 16
    dropout_length:  int = 512
    dropout_tracks:  int = 3
    scratch_length:  int = 1024
    scratch_tracks:  int = 2
    depth:           int = 16

    def detect_cfg(self):
        return (self.min_length << 8) | self.threshold

    def close_cfg(self):
        return self.close_gap

    def dropout_cfg(self):
        return (self.dropout_tracks << 16) | self.dropout_length

    def scratch_cfg(self):
        return (self.scratch_tracks << 16) | self.scratch_length


# ----------------------------------------------------------------------------
# FIFO words
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Event:
    track:   int
    start:   int
    length:  int
    minimum: int
    cont:    int
    trunc:   int

    @property
    def end(self):
        return wrap(self.start + self.length)

    @property
    def key(self):
        return self.end

    def word(self):
        assert 0 <= self.length <= 511
        return ((self.track << 40)
                | (self.start << 16)
                | (self.length << 7)
                | (self.minimum << 2)
                | (self.cont << 1)
                | self.trunc)


@dataclass(frozen=True)
class Marker:
    kind:      int
    key:       int
    watermark: int

    @property
    def offset(self):
        return wrap(self.key + 1 - self.watermark)

    def word(self):
        assert self.offset <= 0xFFFF, "marker offset out of range"
        return (1 << 42) | (self.kind << 40) | (self.key << 16) | self.offset


def decode_word(word):
    if (word >> 42) & 1:
        key = (word >> 16) & POSITION_MASK
        offset = word & 0xFFFF
        return Marker((word >> 40) & 3, key, wrap(key + 1 - offset))
    return Event(track=(word >> 40) & 3,
                 start=(word >> 16) & POSITION_MASK,
                 length=(word >> 7) & 0x1FF,
                 minimum=(word >> 2) & 0x1F,
                 cont=(word >> 1) & 1,
                 trunc=word & 1)


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Record:
    kind:    int
    early:   int
    trunc:   int
    tracks:  int
    minimum: int
    length:  int
    start:   int

    def word(self):
        return ((self.kind << 62)
                | (self.early << 61)
                | (self.trunc << 60)
                | (self.tracks << 44)
                | (self.minimum << 39)
                | (self.length << 24)
                | self.start)


def decode_record(word):
    return Record(kind=(word >> 62) & 3,
                  early=(word >> 61) & 1,
                  trunc=(word >> 60) & 1,
                  tracks=(word >> 44) & 0xFFFF,
                  minimum=(word >> 39) & 0x1F,
                  length=(word >> 24) & 0x7FFF,
                  start=word & POSITION_MASK)


# ----------------------------------------------------------------------------
# Segment history entries
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class HistoryEntry:
    segment: int
    count:   int
    minimum: int
    run:     int
    first:   int
    partial: int

    def word(self):
        tag = (self.segment >> 8) & 0xFF
        return ((tag << 24)
                | (self.count << 15)
                | (self.minimum << 10)
                | (self.run << 9)
                | (self.first << 1)
                | self.partial)


def history_check_word(group, address, track, entry_word):
    return (group << 42) | (address << 34) | (track << 32) | entry_word
