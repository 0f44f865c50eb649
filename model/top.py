# ----------------------------------------------------------------------------
# top.py  Intake merge, correlator, region table and log
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

from formats import (CLASS_DROPOUT, CLASS_OTHER, CLASS_SCRATCH, GROUPS,
                     LENGTH_SATURATION, MARKER_START, MARKER_STOP, TABLE_SLOTS,
                     TRACKS, TRACKS_PER_GROUP, Marker, Record)
from positions import distance, earlier, is_after, is_before, later, wrap

LOG_ENTRIES = 256
LOG_GUARD = 8

# ----------------------------------------------------------------------------
# Region table entries
# ----------------------------------------------------------------------------


@dataclass
class Region:
    start:     int
    end:       int
    tracks:    int
    minimum:   int
    trunc:     int
    saturated: bool = False
    live:      bool = True

    # A saturated region keeps its start, so that no compare spans more than
    # half the position range.
    def extend(self, start, end, tracks, minimum, trunc, saturated=False):
        if not self.saturated:
            self.start = earlier(self.start, start)
        self.end = later(self.end, end)
        self.tracks |= tracks
        self.minimum = min(self.minimum, minimum)
        self.trunc |= trunc
        if saturated or distance(self.start, self.end) + 1 > LENGTH_SATURATION:
            self.saturated = True

    @property
    def length(self):
        if self.saturated:
            return LENGTH_SATURATION
        return distance(self.start, self.end) + 1


@dataclass
class TrackEntry:
    slot:  int = 0
    valid: bool = False
    end:   int = 0
    cont:  int = 0


@dataclass
class TopResult:
    records:     list = field(default_factory=list)
    merged:      list = field(default_factory=list)
    closes:      list = field(default_factory=list)
    openings:    list = field(default_factory=list)
    open_at_end: int = 0
    stuck:       bool = False


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------


class Top:

    def __init__(self, config):
        self.config = config
        self.table = [None] * TABLE_SLOTS
        self.open_pointer = 0
        self.close_pointer = 0
        self.held = 0
        self.entries = [TrackEntry() for _ in range(TRACKS)]
        self.member = [False] * GROUPS
        self.keys = [0] * GROUPS
        self.watermarks = [0] * GROUPS
        self.result = TopResult()

    # ------------------------------------------------------------------------
    # Classification and closing
    # ------------------------------------------------------------------------

    def classify(self, region):
        config = self.config
        track_count = bin(region.tracks).count("1")
        if track_count >= config.dropout_tracks and region.length <= config.dropout_length:
            return CLASS_DROPOUT
        if track_count <= config.scratch_tracks and region.length >= config.scratch_length:
            return CLASS_SCRATCH
        return CLASS_OTHER

    def skip_retired(self):
        while self.held and not self.table[self.close_pointer].live:
            self.table[self.close_pointer] = None
            self.close_pointer = (self.close_pointer + 1) % TABLE_SLOTS
            self.held -= 1

    def close(self, early):
        slot = self.close_pointer
        region = self.table[slot]
        record = Record(kind=self.classify(region), early=int(early),
                        trunc=region.trunc, tracks=region.tracks,
                        minimum=region.minimum, length=region.length,
                        start=region.start)
        self.result.records.append(record)
        self.result.closes.append((len(self.result.merged), early))
        # Entries of a closed region are invalid, so that no later event joins
        # the slot after it is reused.
        for entry in self.entries:
            if entry.valid and entry.slot == slot:
                entry.valid = False
        self.table[slot] = None
        self.close_pointer = (slot + 1) % TABLE_SLOTS
        self.held -= 1
        self.skip_retired()

    # A close gap of 0 acts as 1, because the successor of a cont piece
    # starts right after its end.
    def gap(self):
        return max(self.config.close_gap, 1)

    def closable(self, region):
        limit = wrap(region.end + self.gap())
        for group in range(GROUPS):
            if self.member[group] and not is_after(self.watermarks[group], limit):
                return False
        return True

    def close_ready(self):
        self.skip_retired()
        while self.held and self.closable(self.table[self.close_pointer]):
            self.close(early=False)

    # ------------------------------------------------------------------------
    # Correlator and region merger
    # ------------------------------------------------------------------------

    def correlate(self, group, event):
        gap = self.gap()
        track = TRACKS_PER_GROUP * group + event.track
        start = event.start
        end = event.end
        joined = []
        for neighbour in (track - 1, track, track + 1):
            if not 0 <= neighbour < TRACKS:
                continue
            entry = self.entries[neighbour]
            if not entry.valid:
                continue
            linked = neighbour == track and entry.cont and start == wrap(entry.end + 1)
            near = not is_after(start, wrap(entry.end + gap))
            if (linked or near) and entry.slot not in joined:
                joined.append(entry.slot)

        # Retired slots between the pointers count as held
        if not joined:
            if self.held == TABLE_SLOTS:
                self.close(early=True)
            slot = self.open_pointer
            self.table[slot] = Region(start, end, 1 << track, event.minimum, event.trunc)
            self.open_pointer = (slot + 1) % TABLE_SLOTS
            self.held += 1
            self.result.openings.append((len(self.result.merged), self.held))
        else:
            slot = min(joined, key=lambda index: (index - self.close_pointer) % TABLE_SLOTS)
            region = self.table[slot]
            for other in joined:
                if other == slot:
                    continue
                retired = self.table[other]
                region.extend(retired.start, retired.end, retired.tracks,
                              retired.minimum, retired.trunc, retired.saturated)
                retired.live = False
                for entry in self.entries:
                    if entry.valid and entry.slot == other:
                        entry.slot = slot
            region.extend(start, end, 1 << track, event.minimum, event.trunc)

        entry = self.entries[track]
        entry.slot = slot
        entry.valid = True
        entry.end = end
        entry.cont = event.cont

    # ------------------------------------------------------------------------
    # Intake merge
    # ------------------------------------------------------------------------

    def take(self, group, word):
        self.result.merged.append((group, word))
        if isinstance(word, Marker):
            self.keys[group] = word.key
            self.watermarks[group] = word.watermark
            if word.kind == MARKER_START:
                self.member[group] = True
            elif word.kind == MARKER_STOP:
                self.member[group] = False
        else:
            self.correlate(group, word)
        self.close_ready()

    def run(self, streams):
        """Merge the four groups' FIFO words, each a list in write order.

        The model holds every word in advance, so only an exhausted list
        stands for an empty head buffer. No word has a key below its group's
        last marker key, so this gives the order of events that the intake
        reaches with any timing. A marker may pass an event of equal key from
        a lower group whose word has not yet arrived. With a close gap of at
        least 1 this moves no record."""
        pointers = [0] * GROUPS

        def head(group):
            if pointers[group] < len(streams[group]):
                return streams[group][pointers[group]]
            return None

        while True:
            for group in range(GROUPS):
                word = head(group)
                if (not self.member[group] and isinstance(word, Marker)
                        and word.kind == MARKER_START):
                    self.take(group, word)
                    pointers[group] += 1

            best = None
            for group in range(GROUPS):
                word = head(group)
                if word is None:
                    continue
                assert self.member[group], "word of a group outside the merge"
                if best is None or is_before(word.key, head(best).key):
                    best = group
            if best is None:
                break

            key = head(best).key
            marker = isinstance(head(best), Marker)
            waiting = False
            for group in range(GROUPS):
                if self.member[group] and head(group) is None:
                    last = self.keys[group]
                    if marker:
                        passed = not is_before(last, key)
                    else:
                        passed = is_after(last, key) or (last == key and group > best)
                    if not passed:
                        waiting = True
            if waiting:
                self.result.stuck = True
                break

            self.take(best, head(best))
            pointers[best] += 1

        self.result.open_at_end = sum(1 for region in self.table
                                      if region is not None and region.live)
        return self.result


# ----------------------------------------------------------------------------
# Defect log
# ----------------------------------------------------------------------------


class DefectLog:

    def __init__(self):
        self.entries = [0] * LOG_ENTRIES
        self.write_count = 0
        self.read_count = 0
        self.overrun = 0

    def write(self, record_word):
        self.entries[self.write_count % LOG_ENTRIES] = record_word
        self.write_count += 1

    def unread(self, seen_count):
        if seen_count - self.read_count > LOG_ENTRIES - LOG_GUARD:
            self.overrun += seen_count - self.read_count - (LOG_ENTRIES - LOG_GUARD)
            self.read_count = seen_count - (LOG_ENTRIES - LOG_GUARD)
        return seen_count - self.read_count

    def read(self, seen_count):
        """Oldest unread entry against the synchronized write count, or None."""
        if self.unread(seen_count) == 0:
            return None
        word = self.entries[self.read_count % LOG_ENTRIES]
        self.read_count += 1
        return word
