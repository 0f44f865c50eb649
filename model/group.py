# ----------------------------------------------------------------------------
# group.py  Partition model, cycle by cycle on grp_clk
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from detector import detect
from formats import (Event, HistoryEntry, Marker, MARKER_IDLE, MARKER_INTERVAL,
                     MARKER_PERIODIC, MARKER_START, MARKER_STOP, IDLE_CYCLES,
                     RELIABILITY_MAX, SEGMENT_LENGTH, SLOT_ENTRIES, TRACKS_PER_GROUP,
                     detector_fill, detector_latency)
from positions import earlier, is_before, wrap

# Detector outputs by input samples, so that repeated runs of one case with
# other stop timing recompute only the periods that changed.
detector_cache = {}


def detect_period(samples, depth, check_bounds):
    samples = np.asarray(samples, dtype=np.int64)
    key = (depth, samples.shape, samples.tobytes())
    if key not in detector_cache:
        _, reliabilities, detector = detect(samples, depth, check_bounds)
        stats = (detector.largest_spread, detector.largest_difference)
        detector_cache[key] = (reliabilities, stats)
    return detector_cache[key]


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------


@dataclass
class GroupResult:
    words:          list = field(default_factory=list)
    history:        dict = field(default_factory=dict)
    flagged:        list = field(default_factory=list)
    processed:      list = field(default_factory=list)
    hazards:        list = field(default_factory=list)
    dropped:        int = 0
    second_entries: int = 0
    taken:          int = 0
    detector_stats: list = field(default_factory=list)


@dataclass
class Stop:
    """Cycle of the last sample taken before the stop, and cycle in which
    group_ready rises again (None: no restart)."""
    last_cycle:  int
    ready_cycle: int = None


# ----------------------------------------------------------------------------
# Slot entries
# ----------------------------------------------------------------------------


@dataclass(frozen=True)
class SlotEntry:
    cycle: int
    event: Event


# The writer takes the head written first. Heads written in one cycle go by
# end, and heads with one end by track.
def written_before(first, second):
    if first.cycle != second.cycle:
        return first.cycle < second.cycle
    if first.event.end != second.event.end:
        return is_before(first.event.end, second.event.end)
    return first.event.track < second.event.track


# ----------------------------------------------------------------------------
# Run detector and summarizer state of one track
# ----------------------------------------------------------------------------


class TrackState:

    def __init__(self):
        self.run_open = False
        self.piece_start = 0
        self.piece_minimum = RELIABILITY_MAX
        self.run_length = 0
        self.written = False
        self.segment = None
        self.count = 0
        self.minimum = RELIABILITY_MAX
        self.run = 0
        self.first = 0
        self.whole = False


# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------


class Group:

    def __init__(self, config, start_position=0, check_bounds=True):
        self.config = config
        self.latency = detector_latency(config.depth)
        self.fill = detector_fill(config.depth)
        self.min_length = max(config.min_length, 1)
        self.check_bounds = check_bounds
        self.start_position = wrap(start_position)
        self.clear()

    def clear(self):
        self.result = GroupResult()
        self.tracks = [TrackState() for _ in range(TRACKS_PER_GROUP)]
        self.slots = [[] for _ in range(TRACKS_PER_GROUP)]
        self.last_position = wrap(self.start_position - 1)

    # Inputs for which the specification leaves the outcome open are reported
    # as hazards, and so are dropped events, because a drop hides a run from
    # the records. The model takes one outcome, and the generator keeps the
    # vectors free of them.
    def hazard(self, cycle, text):
        self.result.hazards.append((cycle, text))

    # ------------------------------------------------------------------------
    # Event slots
    # ------------------------------------------------------------------------

    # The writer runs first in each model cycle, so an entry that it takes has
    # already left the slot when the run detector writes in the same cycle.
    def write_slot(self, cycle, event):
        slot = self.slots[event.track]
        if len(slot) == SLOT_ENTRIES:
            self.result.dropped += 1
            self.hazard(cycle, f"event dropped at the full slot of track {event.track}")
            return
        if slot:
            self.result.second_entries += 1
        slot.append(SlotEntry(cycle, event))

    def take_slot(self):
        oldest = None
        for track, slot in enumerate(self.slots):
            if slot and (oldest is None or written_before(slot[0], self.slots[oldest][0])):
                oldest = track
        if oldest is None:
            return None
        return self.slots[oldest].pop(0).event

    def write_piece(self, cycle, track, state, end, cont, trunc):
        # A run that ends right at a segment end has an empty last piece.
        # Nothing is written, and its continued piece has no successor. At a
        # stop the trunc flag would be lost with it.
        length = wrap(end - state.piece_start)
        if length >= 0x800000:
            if trunc:
                self.hazard(cycle, f"stop right after the continued piece of track {track}")
            return
        assert length <= 511
        self.write_slot(cycle, Event(track, state.piece_start, length,
                                     state.piece_minimum, cont, trunc))

    # ------------------------------------------------------------------------
    # Run detector and summarizer, one output sample
    # ------------------------------------------------------------------------

    def process(self, cycle, track, position, reliability):
        state = self.tracks[track]
        flagged = reliability < self.config.threshold
        offset = position % SEGMENT_LENGTH
        run_start = flagged and not state.run_open

        # Summary
        segment = position // SEGMENT_LENGTH
        if state.segment != segment:
            state.segment = segment
            state.count = 0
            state.minimum = RELIABILITY_MAX
            state.run = 0
            state.first = 0
            state.whole = offset == 0
        state.count += int(flagged)
        state.minimum = min(state.minimum, reliability)
        if run_start and not state.run:
            state.run = 1
            state.first = offset

        # Run
        if flagged:
            if run_start:
                state.run_open = True
                state.piece_start = position
                state.piece_minimum = reliability
                state.run_length = 1
                state.written = False
            else:
                state.run_length += 1
                state.piece_minimum = min(state.piece_minimum, reliability)
            if offset == SEGMENT_LENGTH - 1 and state.run_length >= self.min_length:
                self.write_piece(cycle, track, state, position, cont=1, trunc=0)
                state.piece_start = wrap(position + 1)
                state.piece_minimum = RELIABILITY_MAX
                state.written = True
        elif state.run_open:
            if state.run_length >= self.min_length or state.written:
                self.write_piece(cycle, track, state, wrap(position - 1), cont=0, trunc=0)
            state.run_open = False

        # Segment end
        if offset == SEGMENT_LENGTH - 1:
            self.write_summary(cycle, track, partial=not state.whole)

        if flagged:
            self.result.flagged.append((position, track, reliability))

    def write_summary(self, cycle, track, partial):
        state = self.tracks[track]
        entry = HistoryEntry(state.segment, state.count, state.minimum,
                             state.run, state.first, int(partial))
        address = state.segment % 256
        self.result.history[(address, track)] = (entry, cycle)
        state.segment = None

    def flush(self, cycle):
        for track, state in enumerate(self.tracks):
            if state.run_open:
                if state.run_length >= self.min_length or state.written:
                    self.write_piece(cycle, track, state, self.last_position,
                                     cont=0, trunc=1)
                state.run_open = False
            if state.segment is not None:
                self.write_summary(cycle, track, partial=True)

    # ------------------------------------------------------------------------
    # Markers
    # ------------------------------------------------------------------------

    def marker(self, kind):
        held = [entry.event for slot in self.slots for entry in slot]
        key = self.last_position
        for event in held:
            key = earlier(key, event.end)
        watermark = wrap(self.last_position + 1)
        for state in self.tracks:
            if state.run_open:
                watermark = earlier(watermark, state.piece_start)
        for event in held:
            watermark = earlier(watermark, event.start)
        return Marker(kind, key, watermark)

    # ------------------------------------------------------------------------
    # Cycle loop
    # ------------------------------------------------------------------------

    def periods(self, valid, data, stops):
        """Samples taken in each running period, from the stop schedule."""
        schedule = {}
        for stop in stops:
            schedule[stop.last_cycle] = "stop"
            if stop.ready_cycle is not None:
                schedule[stop.ready_cycle] = "ready"
        taken = np.zeros(len(valid), dtype=bool)
        samples = [[]]
        running = True
        for cycle in range(len(valid)):
            taken[cycle] = running and valid[cycle]
            if taken[cycle]:
                samples[-1].append(data[cycle])
            action = schedule.get(cycle)
            if action == "stop":
                running = False
            elif action == "ready":
                running = True
                samples.append([])
        return taken, samples

    def run(self, valid, data, stops=()):
        config = self.config
        stops = sorted(stops, key=lambda stop: stop.last_cycle)
        self.clear()
        taken, period_samples = self.periods(valid, data, stops)
        reliabilities = []
        for samples in period_samples:
            if samples:
                period, stats = detect_period(samples, config.depth, self.check_bounds)
                self.result.detector_stats.append(stats)
            else:
                period = np.zeros((0, TRACKS_PER_GROUP), dtype=np.int64)
            reliabilities.append(period)
        stop_cycles = {stop.last_cycle for stop in stops}
        ready_cycles = {stop.ready_cycle for stop in stops if stop.ready_cycle is not None}

        position = self.start_position
        state = "running"
        step = 0
        period = 0
        idle = 0
        due = None
        self.result.words.append((-1, Marker(MARKER_START, position, position)))

        for cycle in range(len(valid)):
            # FIFO writer. It sees the slot writes and due markers of a step
            # from the next cycle on.
            if due is not None:
                word = due if isinstance(due, Marker) else self.marker(due)
                self.result.words.append((cycle, word))
                due = None
            else:
                event = self.take_slot()
                if event is not None:
                    self.result.words.append((cycle, event))
                elif state == "draining":
                    stop_marker = Marker(MARKER_STOP, self.last_position,
                                         wrap(self.last_position + 1))
                    self.result.words.append((cycle, stop_marker))
                    state = "stopped"

            # Sample bus
            sample_position = position
            if valid[cycle]:
                position = wrap(position + 1)
            if state == "running" and taken[cycle]:
                self.result.taken += 1
                if step >= self.fill:
                    output = step - self.latency
                    output_position = wrap(sample_position - self.latency)
                    for track in range(TRACKS_PER_GROUP):
                        reliability = int(reliabilities[period][output, track])
                        self.process(cycle, track, output_position, reliability)
                    self.last_position = output_position
                    self.result.processed.append(output_position)
                    if output_position % MARKER_INTERVAL == MARKER_INTERVAL - 1:
                        due = MARKER_PERIODIC
                step += 1
            elif state == "running" and valid[cycle] and not taken[cycle]:
                raise AssertionError("running group did not take a valid sample")

            # Idle marker, once in each stretch without samples
            if state == "running":
                idle = 0 if taken[cycle] else idle + 1
                if idle == IDLE_CYCLES:
                    due = MARKER_IDLE

            # Stop and restart
            if state == "flushing":
                self.flush(cycle)
                state = "draining"
            if cycle in stop_cycles:
                assert state == "running"
                state = "flushing"
            if cycle in ready_cycles:
                assert state == "stopped", "restart before the stop marker was written"
                assert not any(self.slots)
                self.tracks = [TrackState() for _ in range(TRACKS_PER_GROUP)]
                self.last_position = wrap(position - 1)
                due = Marker(MARKER_START, position, position)
                state = "running"
                period += 1
                step = 0
                idle = 0

        return self.result
