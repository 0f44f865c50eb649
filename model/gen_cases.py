#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench vectors of tests/cases
# ----------------------------------------------------------------------------

import random
import shutil
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

from detector import detect
from formats import (CLASS_DROPOUT, CLASS_OTHER, CLASS_SCRATCH, GROUPS,
                     MARKER_INTERVAL, SEGMENT_LENGTH, TABLE_SLOTS, TRACKS_PER_GROUP,
                     Config, Marker, detector_fill, detector_latency, history_check_word)
from positions import POSITION_MODULUS, earlier, is_after, wrap
from scenario import Case, GroupStop
from tape import Tape, bus_word
from top import Top

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
NO_POSITION = 0xFFFFFFFF
SURVIVOR_DEPTH = 12
CONFIG = Config(depth=SURVIVOR_DEPTH)

# Stop and restart latencies in grp_clk cycles. The first pair is written,
# the others must give the same records, history and events.
NOMINAL_TIMING = (8, 20)
OTHER_TIMING = ((3, 1), (24, 31))
RESTART_WINDOW = 32
STOP_MARGIN = 64
RESTART_MARGIN = 2 * CONFIG.depth + 5 + 200

# Flags may reach this far outside a defect, through the survivor window.
DEFECT_MARGIN = 24
ATTEMPTS = 40


# ----------------------------------------------------------------------------
# Defects
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Defect:
    tracks:   tuple
    start:    int
    length:   int
    expected: int
    kind:     str = "noise"
    scale:    float = 0.0
    noise:    float = 3.0
    seed:     int = 0

    @property
    def last(self):
        return self.start + self.length - 1

    @property
    def mask(self):
        return sum(1 << track for track in self.tracks)


def apply_defects(base, defects):
    tape = base.copy()
    for defect in defects:
        if defect.kind == "weak":
            tape.add_weak_run(defect.tracks, defect.start, defect.last, defect.seed)
        else:
            tape.add_defect(defect.tracks, defect.start, defect.length,
                            defect.scale, defect.noise, defect.seed)
    return tape


def overlaps(first, last, other_first, other_last):
    return first <= other_last and other_first <= last


def near_tracks(first, second):
    return any(abs(a - b) <= 1 for a in first for b in second)


def groups_of(tracks):
    return {track // TRACKS_PER_GROUP for track in tracks}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def stray_flags(outcome, defects):
    stray = []
    for group, result in enumerate(outcome.groups):
        for position, track, _ in result.flagged:
            global_track = TRACKS_PER_GROUP * group + track
            inside = any(global_track in defect.tracks
                         and defect.start - DEFECT_MARGIN <= position <= defect.last + DEFECT_MARGIN
                         for defect in defects)
            if not inside:
                stray.append((global_track, position))
    return stray


def unmatched_defects(records, defects):
    """Defects that do not give exactly one record of their tracks and class."""
    hits = [[] for _ in defects]
    extra = 0
    for number, record in enumerate(records):
        last = record.start + record.length - 1
        nearest = None
        for index, defect in enumerate(defects):
            if not record.tracks & defect.mask:
                continue
            if not overlaps(record.start, last, defect.start - DEFECT_MARGIN,
                            defect.last + DEFECT_MARGIN):
                continue
            common = min(last, defect.last) - max(record.start, defect.start)
            if nearest is None or common > nearest[0]:
                nearest = (common, index)
        if nearest is None:
            extra += 1
        else:
            hits[nearest[1]].append(number)
    failing = [index for index, defect in enumerate(defects)
               if len(hits[index]) != 1
               or records[hits[index][0]].tracks != defect.mask
               or records[hits[index][0]].kind != defect.expected]
    return failing, extra


def hazard_defects(case, outcome, defects):
    latency = detector_latency(CONFIG.depth)
    failing = set()
    for group, cycle, _ in outcome.hazards:
        position = cycle - latency
        for index, defect in enumerate(defects):
            if (group in groups_of(defect.tracks)
                    and defect.start - 48 <= position <= defect.last + 48):
                failing.add(index)
    return failing


def check_clean(case, outcome):
    problems = []
    if outcome.hazards:
        problems.append(f"hazards {outcome.hazards[:4]}")
    if outcome.top.stuck:
        problems.append("the merge waits on a group with no word left")
    if outcome.top.open_at_end:
        problems.append(f"{outcome.top.open_at_end} regions still open at the end")
    if any(result.dropped for result in outcome.groups):
        problems.append("events dropped")
    return problems


def check_stop_windows(case):
    """No flagged sample around a stop, for every restart the bench can see."""
    depth = CONFIG.depth
    threshold = CONFIG.threshold
    problems = []
    for group, stop in case.stops.items():
        columns = case.tape.samples[:, TRACKS_PER_GROUP * group:TRACKS_PER_GROUP * (group + 1)]
        first = stop.stop_position - STOP_MARGIN
        last = stop.restart_position + RESTART_MARGIN
        before_end = stop.stop_position + STOP_MARGIN + detector_latency(depth)
        _, reliabilities, _ = detect(columns[:before_end], depth)
        window = reliabilities[first:stop.stop_position + STOP_MARGIN]
        if (window[window >= 0] < threshold).any():
            problems.append(f"group {group} flagged before its stop")
        for restart in range(stop.restart_position, stop.restart_position + RESTART_WINDOW + 1):
            _, reliabilities, _ = detect(columns[restart:last + depth + 8], depth)
            window = reliabilities[depth:last - restart + 1]
            if (window[window >= 0] < threshold).any():
                problems.append(f"group {group} flagged after a restart at {restart}")
                break
    return problems


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def history_checks(case, outcome):
    """Whole segments away from stops, written before the last line. Every
    eighth segment and the first two with flagged samples of each group are
    checked, to keep the ring reads short."""
    latency = detector_latency(CONFIG.depth)
    fill = detector_fill(CONFIG.depth)
    words = []
    for group, result in enumerate(outcome.groups):
        stop = case.stops.get(group)
        segments = sorted({entry.segment for entry, _ in result.history.values()})
        flagged_segments = 0
        for segment in segments:
            if segment == 0:
                continue
            first = 256 * segment
            last = first + 255
            if stop is not None and overlaps(
                    first, last, stop.stop_position - latency - STOP_MARGIN,
                    stop.restart_position + RESTART_WINDOW + fill + STOP_MARGIN):
                continue
            entries = [result.history.get((segment % 256, track))
                       for track in range(TRACKS_PER_GROUP)]
            if any(item is None or item[0].segment != segment or item[0].partial
                   or item[1] >= case.cycles for item in entries):
                continue
            flagged = any(entry.count for entry, _ in entries)
            if flagged:
                flagged_segments += 1
            if segment % 8 != 1 and not (flagged and flagged_segments <= 2):
                continue
            for track, (entry, _) in enumerate(entries):
                words.append(history_check_word(group, segment % 256, track, entry.word()))
    return words


def event_words(case, outcome, group):
    stop = case.stops.get(group)
    cut = case.cycle_of(group, stop.stop_position) if stop else case.cycles - 1
    return [word.word() for cycle, word in outcome.groups[group].words if 0 <= cycle <= cut]


def expected(case, outcome):
    return {
        "records": [record.word() for record in outcome.records],
        "history": history_checks(case, outcome),
        "events": [event_words(case, outcome, group) for group in range(GROUPS)],
    }


def check_timing(case, nominal):
    """The vectors must not depend on the stop and restart latency."""
    problems = []
    if not case.stops:
        return problems
    reference = expected(case, nominal)
    for timing in OTHER_TIMING:
        outcome = case.run(*timing)
        problems += [f"timing {timing}: {text}" for text in check_clean(case, outcome)]
        other = expected(case, outcome)
        for name in reference:
            if other[name] != reference[name]:
                problems.append(f"timing {timing} changes the {name}")
    return problems


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(case, outcome, stalls=()):
    vectors = expected(case, outcome)
    directory = CASES_DIRECTORY / case.name
    if directory.exists():
        shutil.rmtree(directory)
    directory.mkdir(parents=True)

    meta = [0] * 24
    meta[0] = case.cycles
    meta[1] = len(vectors["records"])
    meta[2] = case.config.detect_cfg()
    meta[3] = case.config.close_cfg()
    meta[4] = case.config.dropout_cfg()
    meta[5] = case.config.scratch_cfg()
    for group in range(GROUPS):
        stop = case.stops.get(group)
        meta[6 + group] = stop.stop_position if stop else NO_POSITION
        meta[10 + group] = stop.restart_position if stop else NO_POSITION
        meta[15 + group] = len(vectors["events"][group])
    meta[14] = len(vectors["history"])
    meta[19] = case.config.depth
    for group in range(GROUPS):
        meta[20 + group] = len(outcome.groups[group].words) - 1
    write_lines(directory / "meta.hex", meta, 8)
    write_lines(directory / "start.hex", [wrap(case.start_position)], 8)

    for group in range(GROUPS):
        valid, data = case.group_inputs(group)
        words = [bus_word(valid[cycle], data[cycle]) for cycle in range(case.cycles)]
        write_lines(directory / f"samples_g{group}.hex", words, 7)
        write_lines(directory / f"events_g{group}.hex", vectors["events"][group], 11)
    write_lines(directory / "records.hex", vectors["records"], 16)
    write_lines(directory / "history.hex", vectors["history"], 11)
    if stalls:
        write_lines(directory / "stalls.hex", [value for stall in stalls for value in stall], 8)
    return vectors


# ----------------------------------------------------------------------------
# Generation with retries
# ----------------------------------------------------------------------------

def settle(name, base, defects, make_case, check_intent=True):
    """Run the model and reseed failing defects until every defect gives its
    one record and nothing is ambiguous."""
    defects = list(defects)
    for attempt in range(ATTEMPTS):
        case = make_case(apply_defects(base, defects))
        outcome = case.run(*NOMINAL_TIMING)
        failing = hazard_defects(case, outcome, defects)
        extra = 0
        if check_intent:
            unmatched, extra = unmatched_defects(outcome.records, defects)
            failing.update(unmatched)
        problems = check_clean(case, outcome)
        stray = stray_flags(outcome, defects)
        if not failing and not extra and not problems and not stray:
            return case, outcome, defects
        if not failing:
            raise SystemExit(f"{name}: {problems} {stray[:4]} extra records {extra}")
        for index in failing:
            defects[index] = replace(defects[index], seed=defects[index].seed + 7919)
    raise SystemExit(f"{name}: no clean vectors after {ATTEMPTS} attempts")


def all_valid(cycles):
    return [np.ones(cycles, dtype=bool) for _ in range(GROUPS)]


# ----------------------------------------------------------------------------
# Case: workload
# ----------------------------------------------------------------------------

WORKLOAD_CYCLES = 12000
WORKLOAD_STOPS = {
    0: GroupStop(1600, 2000),
    1: GroupStop(4000, 4400),
    2: GroupStop(6800, 7200),
    3: GroupStop(9400, 9800),
}
DROPOUT_TRACKS = [
    (2, 3, 4), (3, 4, 5, 6), (6, 7, 8), (7, 8, 9, 10), (10, 11, 12), (11, 12, 13),
    (0, 1, 2), (4, 5, 6, 7), (12, 13, 14, 15), (8, 9, 10), (1, 2, 3, 4), (5, 6, 7, 8),
]


def workload_defects():
    rng = random.Random(2024)
    defects = [
        Defect((14,), 2400, 1900, CLASS_SCRATCH, scale=0.2, noise=2.0, seed=11),
        Defect((1, 2), 5000, 1400, CLASS_SCRATCH, scale=0.25, noise=2.0, seed=12),
        Defect((9,), 7700, 1300, CLASS_SCRATCH, scale=0.2, noise=2.0, seed=13),
        Defect((5, 6), 10000, 1500, CLASS_SCRATCH, scale=0.25, noise=2.0, seed=14),
        Defect((0,), 900, 40, CLASS_OTHER, scale=0.1, seed=21),
        Defect((7,), 3000, 100, CLASS_OTHER, scale=0.2, seed=22),
        Defect((12, 13), 5600, 300, CLASS_OTHER, scale=0.15, seed=23),
        Defect((8, 9, 10, 11), 3300, 650, CLASS_OTHER, scale=0.1, seed=24),
        Defect((3, 4), 8200, 150, CLASS_OTHER, scale=0.2, seed=25),
    ]
    blocked = {group: (stop.stop_position - STOP_MARGIN - 300,
                       stop.restart_position + RESTART_MARGIN + 100)
               for group, stop in WORKLOAD_STOPS.items()}

    def fits(candidate):
        for group in groups_of(candidate.tracks):
            if overlaps(candidate.start, candidate.last, *blocked[group]):
                return False
        for defect in defects:
            if near_tracks(candidate.tracks, defect.tracks) and overlaps(
                    candidate.start - 100, candidate.last + 100, defect.start, defect.last):
                return False
        return True

    for index in range(36):
        tracks = DROPOUT_TRACKS[index % len(DROPOUT_TRACKS)]
        length = rng.randint(20, 200)
        while True:
            start = rng.randint(300, WORKLOAD_CYCLES - 400 - length)
            candidate = Defect(tracks, start, length, CLASS_DROPOUT,
                               scale=round(rng.uniform(0.0, 0.25), 3), seed=100 + index)
            if fits(candidate):
                defects.append(candidate)
                break
    return defects


def build_workload():
    base = Tape(WORKLOAD_CYCLES, seed=1)
    return settle("workload", base, workload_defects(),
                  lambda tape: Case("workload", tape, CONFIG,
                                    all_valid(WORKLOAD_CYCLES), WORKLOAD_STOPS))


# ----------------------------------------------------------------------------
# Case: review_r1
# ----------------------------------------------------------------------------

def gapped_valid(rng, samples, gap_chance, longest_gap):
    pattern = [True]
    while sum(pattern) < samples:
        if rng.random() < gap_chance:
            pattern += [False] * rng.randint(1, longest_gap)
        pattern.append(True)
    return pattern


def pad_patterns(patterns):
    cycles = max(len(pattern) for pattern in patterns)
    return [np.array(pattern + [False] * (cycles - len(pattern)), dtype=bool)
            for pattern in patterns]


def build_review_r1():
    # Track 5 runs over the segment end at 2,559 and through the whole next
    # segment, track 4 starts at the segment end, track 3 joins across the
    # group boundary. Short valid gaps keep positions and cycles apart.
    length = 3200
    defects = [
        Defect((4,), 2560, 32, CLASS_DROPOUT, kind="weak", seed=41),
        Defect((5,), 2550, 311, CLASS_DROPOUT, kind="weak", seed=42),
        Defect((3,), 2570, 31, CLASS_DROPOUT, kind="weak", seed=43),
    ]
    rng = random.Random(7)
    valid = pad_patterns([gapped_valid(rng, length, 0.02, 12) for _ in range(GROUPS)])
    case = Case("review_r1", apply_defects(Tape(length, seed=2), defects), CONFIG, valid)
    return case, case.run(*NOMINAL_TIMING), defects


# ----------------------------------------------------------------------------
# Case: dense
# ----------------------------------------------------------------------------

DENSE_LENGTH = 20
DENSE_SPACING = 28
DENSE_SECOND_ENTRIES = 10


def dense_defects(first, last):
    """Four-track dropouts DENSE_SPACING clean samples apart. Near each
    segment end the next one runs across it and ends 0 to 3 samples later,
    so that its last pieces meet slots that still hold the continued pieces."""
    tracks = (0, 1, 2, 3)
    rng = random.Random(48)
    defects = []
    segment_end = (first // 256) * 256 + 255
    crossings = 0
    start = first
    while start < last:
        if start + DENSE_LENGTH + DENSE_SPACING > segment_end - 15:
            run_last = segment_end + crossings % 4
            defects.append(Defect(tracks, segment_end - 15, run_last - segment_end + 16,
                                  CLASS_DROPOUT, kind="weak", seed=400 + crossings))
            crossings += 1
            segment_end += 256
        else:
            defects.append(Defect(tracks, start, DENSE_LENGTH, CLASS_DROPOUT,
                                  scale=round(rng.uniform(0.0, 0.25), 3), noise=5.0,
                                  seed=300 + len(defects)))
        start = defects[-1].last + 1 + DENSE_SPACING
    return defects


def build_dense():
    length = 3600
    idle_first = 3100
    idle_cycles = 200
    defects = dense_defects(296, 3000)
    pattern = np.ones(length + idle_cycles, dtype=bool)
    pattern[idle_first:idle_first + idle_cycles] = False
    valid = [pattern.copy() for _ in range(GROUPS)]
    return settle("dense", Tape(length, seed=3), defects,
                  lambda tape: Case("dense", tape, CONFIG, valid))


# ----------------------------------------------------------------------------
# Case: burst
# ----------------------------------------------------------------------------

# Regions on tracks 0 to 13 cannot close while the long run on track 15 holds
# the watermark of group 3 at its start. Its first piece moves the watermark
# past all of them at once, so they close back to back.
LANES = ((0, 1, 2), (4, 5, 6), (8, 9, 10), (12, 13))


def lane_class(tracks):
    return CLASS_DROPOUT if len(tracks) >= CONFIG.dropout_tracks else CLASS_OTHER


def build_burst():
    length = 2600
    defects = []
    for segment in (4, 7):
        first = 256 * segment
        defects.append(Defect((15,), first + 10, 391, CLASS_OTHER, kind="weak", seed=segment))
        for lane, tracks in enumerate(LANES):
            start = first + 20 + 11 * lane
            while start + 13 <= first + 225:
                defects.append(Defect(tracks, start, 14, lane_class(tracks),
                                      kind="weak", seed=start))
                start += 44
    case = Case("burst", apply_defects(Tape(length, seed=4), defects), CONFIG)
    return case, case.run(*NOMINAL_TIMING), defects


# ----------------------------------------------------------------------------
# Case: overflow
# ----------------------------------------------------------------------------

# A run on track 15 from 300 opens the oldest region and holds the close
# pointer. Short regions on the four lanes open behind it, four every 40
# samples. The 256th of them finds the table full and closes the track 15
# region early (record 0). That opening is placed just after a segment end,
# so the next opening, the next piece of track 15, comes 243 samples later,
# and the lanes stay quiet for more than 1,200 samples while the table
# drains. The new track 15 region then holds the pointer through a second
# round, which ends in the second early close (record 257).
#
# Exact: every field of every record and the order of all 515 records,
# including the early bit of records 0 and 257, since nothing can close while
# a track 15 region holds the pointer. By property: the early bit of records
# 1 and 258, the first of the 227 records that drain after each early close.
# It is 0 provided that the merger closes at least one closable region in the
# 243 samples before the next opening. A merger that closed none by then
# would close that region early instead.
OVERFLOW_PITCH = 40
OVERFLOW_LENGTH = 12
OVERFLOW_QUIET = 1200


def overflow_round(segment, count):
    """count lane regions in time order, the last just after a segment end."""
    last_slot_start = 256 * segment + 1 - 10 * (len(LANES) - 1)
    defects = []
    slot = 0
    while len(defects) < count:
        for lane in reversed(range(len(LANES))):
            start = last_slot_start - OVERFLOW_PITCH * slot + 10 * lane
            if len(defects) < count:
                tracks = LANES[lane]
                defects.append(Defect(tracks, start, OVERFLOW_LENGTH, lane_class(tracks),
                                      kind="weak", seed=start))
        slot += 1
    return sorted(defects, key=lambda defect: defect.start)


def build_overflow():
    first_round = overflow_round(13, 256)
    second_round = overflow_round(29, 256)
    assert second_round[0].start - first_round[-1].last >= OVERFLOW_QUIET
    scratch_last = second_round[-1].last + 600
    length = scratch_last + 500
    defects = [Defect((15,), 300, scratch_last - 300 + 1, CLASS_SCRATCH, kind="weak", seed=5)]
    defects += first_round + second_round
    for _ in range(ATTEMPTS):
        case = Case("overflow", apply_defects(Tape(length, seed=5), defects), CONFIG)
        outcome = case.run(*NOMINAL_TIMING)
        merging = merging_defects(case, outcome, defects)
        if not merging:
            return case, outcome, defects
        for index in merging:
            defects[index] = replace(defects[index], seed=defects[index].seed + 7919)
    raise SystemExit(f"overflow: no clean vectors after {ATTEMPTS} attempts")


# A lane whose middle track is flagged a sample longer than both outer ones
# opens a region on each outer track, and the middle event then merges them.
# The retired slot is held until the close pointer passes it, so the table
# fills one opening early. Such lanes are reseeded.
def merging_defects(case, outcome, defects):
    trace = JoinTrace(case.config)
    trace.run([[word for _, word in result.words] for result in outcome.groups])
    found = set()
    for track, end, _, _, retired in trace.joins:
        if not retired:
            continue
        for index, defect in enumerate(defects):
            if track in defect.tracks and defect.start <= end <= defect.last + DEFECT_MARGIN:
                found.add(index)
    return found


def overflow_drains(outcome):
    """For each early close: its record, the records that drain with it, and
    the samples until the next opening with the regions then held."""
    top = outcome.top
    keys = [word.key for _, word in top.merged]
    drains = []
    for number, (index, early) in enumerate(top.closes):
        if not early:
            continue
        drained = sum(1 for other, other_early in top.closes
                      if other == index and not other_early)
        next_index, held = next(opening for opening in top.openings if opening[0] > index)
        samples = wrap(keys[next_index - 1] - keys[index - 1])
        drains.append((number, drained, samples, held - 1))
    return drains


# ----------------------------------------------------------------------------
# Case: wrap
# ----------------------------------------------------------------------------

# The groups start 3,072 below 2^24, so that the positions cross the wrap in
# the middle of the runs. The same tape from position 0 must give the same
# records moved by the offset. The three runs of review_r1 make one record,
# the dropout and the scratch one each, and the scratch crosses the wrap.
WRAP_OFFSET = POSITION_MODULUS - 12 * 256


def wrap_tape():
    length = 4600
    defects = [
        Defect((4,), 2560, 32, CLASS_DROPOUT, kind="weak", seed=41),
        Defect((5,), 2550, 311, CLASS_DROPOUT, kind="weak", seed=42),
        Defect((3,), 2570, 31, CLASS_DROPOUT, kind="weak", seed=43),
        Defect((8, 9, 10), 3050, 60, CLASS_DROPOUT, kind="weak", seed=44),
        Defect((12,), 1500, 1700, CLASS_SCRATCH, kind="weak", seed=45),
    ]
    return apply_defects(Tape(length, seed=6), defects)


def build_wrap():
    tape = wrap_tape()
    plain = Case("wrap", tape, CONFIG).run(*NOMINAL_TIMING)
    case = Case("wrap", tape, CONFIG, start_position=WRAP_OFFSET)
    outcome = case.run(*NOMINAL_TIMING)
    moved = [replace(record, start=wrap(record.start + WRAP_OFFSET)) for record in plain.records]
    problems = []
    if outcome.records != moved:
        problems.append("records change across 2^24")
    if len(plain.records) != 3:
        problems.append(f"{len(plain.records)} records instead of 3")
    if plain.hazards:
        problems.append("hazards from position 0")
    return case, outcome, problems


# ----------------------------------------------------------------------------
# Case: rules
# ----------------------------------------------------------------------------

# Minimum length 5 and close gap 0. Every track has runs of 1 to 8 samples,
# runs across two segment ends with 1 to 7 samples before the end, pairs of
# neighbouring tracks whose runs touch (one joins, the next sample apart
# does not) and three-track runs on every group that cross two segment ends
# and end on different samples, so that both entries of their slots fill.
RULES_CONFIG = replace(CONFIG, min_length=5, close_gap=0)
RULES_LENGTH = 4700
RULES_SPLITS = ((2, 1), (3, 4), (4, 0), (5, 0), (6, 3), (1, 6), (4, 4), (7, 1))
RULES_PAIRS = ((0, 2850, 0), (2, 2880, 1), (3, 2920, 0), (7, 2960, 1),
               (11, 3000, 0), (14, 2850, 1))
RULES_LANES = (0, 1, 2)


@dataclass(frozen=True)
class Run:
    track: int
    first: int
    last:  int


def rules_runs():
    runs = []
    for round_index in range(8):
        base = 256 * (round_index + 1) + 20
        for track in range(16):
            length = 1 + (round_index + track) % 8
            runs.append(Run(track, base + 12 * track, base + 12 * track + length - 1))
    for parity, segment_end in ((0, 2559), (1, 2815)):
        for index, track in enumerate(range(parity, 16, 2)):
            before, after = RULES_SPLITS[(index + 3 * parity) % len(RULES_SPLITS)]
            runs.append(Run(track, segment_end - before + 1, segment_end + after))
    for track, first, apart in RULES_PAIRS:
        runs.append(Run(track, first, first + 9))
        runs.append(Run(track + 1, first + 10 + apart, first + 19 + apart))
    # On groups 1 and 3 one lane ends a sample before the segment end, so
    # that the periodic marker there finds unequal ends in the slots.
    rng = random.Random(77)
    for index, segment_end in enumerate((3327, 3583, 3839, 4095, 4351)):
        for group in range(GROUPS):
            lead = rng.randint(6, 14)
            tails = rng.sample((1, 2, 3), len(RULES_LANES))
            for lane, tail in zip(RULES_LANES, tails):
                track = TRACKS_PER_GROUP * group + lane
                if group % 2 == 1 and lane == index % len(RULES_LANES):
                    tail = -1
                runs.append(Run(track, segment_end - lead - lane, segment_end + tail))
            if group % 2 == 1 and index % len(RULES_LANES) == 0:
                track = TRACKS_PER_GROUP * group + 3
                runs.append(Run(track, segment_end - 60, segment_end - 55))
    return runs


def slot_order(outcome, group, segment_end):
    """Entries already taken from tracks 0 and 1 before the segment end."""
    return tuple(sum(1 for _, word in outcome.groups[group].words
                     if getattr(word, "track", None) == track
                     and word.start + word.length < segment_end - 1) % 2
                 for track in (0, 1))


# The marker at these segment ends must find the head of track 0 in the
# second entry and that of track 1 in the first, the one pair of read
# positions whose age bit the other cases never use. A run of 6 samples on
# track 0 or 1 well before the end changes the count.
RULES_ORDER_ENDS = ((1, 3327), (3, 3327), (1, 4095), (3, 4095))


def ordered_rules_runs(runs):
    for _ in range(4):
        tape = Tape(RULES_LENGTH, seed=8)
        for number, run in enumerate(runs):
            tape.add_weak_run((run.track,), run.first, run.last, seed=900 + number)
        outcome = Case("rules", tape, RULES_CONFIG).run(*NOMINAL_TIMING)
        extra = []
        for group, segment_end in RULES_ORDER_ENDS:
            taken = slot_order(outcome, group, segment_end)
            for track, wanted in zip((0, 1), (1, 0)):
                if taken[track] != wanted:
                    first = segment_end - 120 - 10 * track
                    extra.append(Run(TRACKS_PER_GROUP * group + track, first, first + 5))
        if not extra:
            return runs
        runs = runs + extra
    raise SystemExit("rules: slot order not reached")


def rules_expected(runs, min_length):
    """Flagged sample sets by track, and the runs that must give events."""
    flagged = {}
    for run in runs:
        flagged.setdefault(run.track, set()).update(range(run.first, run.last + 1))
    kept = [run for run in runs if run.last - run.first + 1 >= min_length]
    return flagged, kept


def unexpected_flags(outcome, flagged):
    return [f"stray flag on track {TRACKS_PER_GROUP * group + track} at {position}"
            for group, result in enumerate(outcome.groups)
            for position, track, _ in result.flagged
            if position not in flagged.get(TRACKS_PER_GROUP * group + track, set())]


def build_rules():
    tape = Tape(RULES_LENGTH, seed=8)
    runs = ordered_rules_runs(rules_runs())
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=900 + number)
    case = Case("rules", tape, RULES_CONFIG)
    outcome = case.run(*NOMINAL_TIMING)
    flagged, kept = rules_expected(runs, RULES_CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)
    for group, result in enumerate(outcome.groups):
        seen = sum(1 for _ in result.flagged)
        wanted = sum(len(flagged.get(TRACKS_PER_GROUP * group + track, ()))
                     for track in range(TRACKS_PER_GROUP))
        if seen != wanted:
            problems.append(f"group {group} flags {seen} samples instead of {wanted}")
    short = [run for run in runs if run.last - run.first + 1 < RULES_CONFIG.min_length]
    for run in short:
        if any(record.tracks >> run.track & 1 and record.start <= run.last
               and run.first <= record.start + record.length - 1 for record in outcome.records):
            problems.append(f"run of {run.last - run.first + 1} on track {run.track} gives a record")
    for run in kept:
        if not any(record.tracks >> run.track & 1 and record.start <= run.first
                   and run.last <= record.start + record.length - 1 for record in outcome.records):
            problems.append(f"run {run} gives no record")
    if min(result.second_entries for result in outcome.groups) < 1:
        problems.append("too few slots hold two entries")
    return case, outcome, problems


# ----------------------------------------------------------------------------
# Case: lag
# ----------------------------------------------------------------------------

# Group 0 runs LAG positions ahead of the others up to LAG_TURN, pauses for
# 2 LAG cycles and then runs LAG positions behind them. LAG is the largest
# position difference that the event FIFOs absorb. A word of the leading
# group waits for LAG positions, one marker interval and the crossing, and
# its FIFO holds the markers of that wait and the four events of one
# four-track dropout: (16 - 4) x 32 - 32 - 10 = 342.
FIFO_WORDS = 16
DROPOUT_EVENTS = 4
CROSSING_CYCLES = 10
LAG_WAIT = MARKER_INTERVAL + CROSSING_CYCLES
LAG = (FIFO_WORDS - DROPOUT_EVENTS) * MARKER_INTERVAL - LAG_WAIT
LAG_LENGTH = 4096
LAG_TURN = 2048
LAG_SPACING = 400
LAG_TRACKS = [
    (0, 1, 2, 3), (3, 4, 5), (4, 5, 6, 7), (7, 8, 9), (8, 9, 10, 11),
    (11, 12, 13), (12, 13, 14, 15), (1, 2, 3, 4), (8, 9, 10, 11),
]


def lag_defects():
    """Runs at least LAG_SPACING apart, so that no wait of one group spans
    two of them, each inside one segment, so that none writes cont pieces."""
    rng = random.Random(342)
    defects = []
    start = 300
    for index in range(len(LAG_TRACKS)):
        tracks = LAG_TRACKS[index]
        length = rng.randint(16, 120)
        offset = start % SEGMENT_LENGTH
        if offset < 8 or offset + length + 8 > SEGMENT_LENGTH:
            start = (start // SEGMENT_LENGTH + 1) * SEGMENT_LENGTH + 8
        defects.append(Defect(tracks, start, length, lane_class(tracks), kind="weak",
                              seed=500 + index))
        start += LAG_SPACING
    assert defects[-1].last < LAG_LENGTH - 300
    return defects


def lag_valid():
    lead = np.concatenate((np.ones(LAG_TURN, dtype=bool), np.zeros(2 * LAG, dtype=bool),
                           np.ones(LAG_LENGTH - LAG_TURN, dtype=bool)))
    trail = np.concatenate((np.zeros(LAG, dtype=bool), np.ones(LAG_LENGTH, dtype=bool),
                            np.zeros(LAG, dtype=bool)))
    return [lead] + [trail.copy() for _ in range(GROUPS - 1)]


def waiting_words(outcome):
    """Most words of one group written and not yet past the keys of every
    other group, each key seen CROSSING_CYCLES after it was written. A model
    estimate of the FIFO filling."""
    crossing = CROSSING_CYCLES
    streams = [result.words for result in outcome.groups]
    most = (0, 0)
    for group, words in enumerate(streams):
        for cycle, _ in words:
            frontiers = []
            for other, other_words in enumerate(streams):
                if other == group:
                    continue
                seen = [word.key for written, word in other_words if written <= cycle - crossing]
                if seen:
                    frontiers.append(seen[-1])
            if not frontiers:
                continue
            frontier = frontiers[0]
            for key in frontiers[1:]:
                frontier = earlier(frontier, key)
            written = [word for written, word in words if written <= cycle]
            held = 0
            for index, word in enumerate(written):
                if is_after(word.key, frontier):
                    held = len(written) - index
                    break
            most = max(most, (held, group))
    return most


def build_lag():
    base = Tape(LAG_LENGTH, seed=9)
    valid = lag_valid()
    return settle("lag", base, lag_defects(),
                  lambda tape: Case("lag", tape, CONFIG, valid))


# ----------------------------------------------------------------------------
# Case: idle_end
# ----------------------------------------------------------------------------

# The last run ends within one marker interval and the close gap of the last
# processed position, so its region closes only on the idle markers that
# every group writes after the last line. Those markers carry equal keys.
IDLE_END_LENGTH = 1024


def build_idle_end():
    last = IDLE_END_LENGTH - 1 - detector_latency(CONFIG.depth)
    periodic = last - (last + 1) % MARKER_INTERVAL
    end = periodic - 6
    assert end + CONFIG.close_gap >= periodic + 1 and end + CONFIG.close_gap < last + 1
    defects = [
        Defect((5, 6, 7), 300, 40, CLASS_DROPOUT, kind="weak", seed=61),
        Defect((9, 10, 11), end - 29, 30, CLASS_DROPOUT, kind="weak", seed=62),
    ]
    return settle("idle_end", Tape(IDLE_END_LENGTH, seed=10), defects,
                  lambda tape: Case("idle_end", tape, CONFIG))


# ----------------------------------------------------------------------------
# Case: intake
# ----------------------------------------------------------------------------

# Group 2 starts INTAKE_LEAD lines before the others and keeps that lead, so
# its intake head buffer stays full while the merge waits on the other
# groups. Meanwhile its runs on tracks 8 and 10 come every 10 positions and
# each makes a region of its own, so that a word lost or doubled in the head
# buffer moves a record.
#
# From INTAKE_PAUSE the other groups hold valid low, and group 2 fills its
# FIFO with markers. Its last two runs, on track 11 and then on track 8,
# stay in their slots, and group 2 goes idle. Its idle marker is the first
# word written once the FIFO drains, with key end(track 11) and watermark
# start(track 11), and the runs on track 5 that end before it close only on
# that watermark. Both last runs end within the close gap of the last
# processed position, so their regions stay open with any FIFO timing, and
# the merge then waits on group 2.
INTAKE_LEAD = 80
INTAKE_PAUSE = 800
INTAKE_HELD = 760
INTAKE_IDLE = 60
INTAKE_LANES = ((8, 120), (10, 130))
INTAKE_LANE_PITCH = 20
INTAKE_HELD_PITCH = 30
INTAKE_RUN = 3


def intake_runs(last_processed):
    runs = []
    for track, first in INTAKE_LANES:
        while first + INTAKE_RUN < INTAKE_PAUSE - 100:
            if first % SEGMENT_LENGTH + INTAKE_RUN <= SEGMENT_LENGTH:
                runs.append(Run(track, first, first + INTAKE_RUN - 1))
            first += INTAKE_LANE_PITCH

    # regions of group 1 that wait on the watermark of group 2
    track_11_end = last_processed - 10
    track_8_end = last_processed - 5
    first = INTAKE_PAUSE + 400
    while first + INTAKE_RUN - 1 <= track_11_end - 80:
        runs.append(Run(5, first, first + INTAKE_RUN - 1))
        first += INTAKE_HELD_PITCH

    # last runs of group 2, held in the slots of tracks 3 and 0
    runs.append(Run(11, track_11_end - INTAKE_RUN + 1, track_11_end))
    runs.append(Run(8, track_8_end - INTAKE_RUN + 1, track_8_end))
    return runs


def intake_valid():
    held_end = INTAKE_PAUSE + INTAKE_HELD
    others_end = held_end + INTAKE_IDLE
    trailing = np.concatenate((np.zeros(INTAKE_LEAD, dtype=bool),
                               np.ones(INTAKE_PAUSE - INTAKE_LEAD, dtype=bool),
                               np.zeros(others_end - INTAKE_PAUSE, dtype=bool),
                               np.ones(INTAKE_LEAD + INTAKE_HELD + 2 * MARKER_INTERVAL
                                       + detector_latency(CONFIG.depth), dtype=bool)))
    leading = np.concatenate((np.ones(held_end, dtype=bool),
                              np.zeros(len(trailing) - held_end, dtype=bool)))
    return [trailing, trailing.copy(), leading, trailing.copy()]


def build_intake():
    valid = intake_valid()
    length = max(int(pattern.sum()) for pattern in valid)
    last_processed = INTAKE_PAUSE + INTAKE_HELD - 1 - detector_latency(CONFIG.depth)
    runs = intake_runs(last_processed)
    tape = Tape(length, seed=11)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=1100 + number)
    case = Case("intake", tape, CONFIG, valid)
    outcome = case.run(*NOMINAL_TIMING)

    # one record for each run but the two last ones, which stay open
    problems = []
    if outcome.hazards:
        problems.append(f"hazards {outcome.hazards[:4]}")
    if len(outcome.records) != len(runs) - 2:
        problems.append(f"{len(outcome.records)} records from {len(runs)} runs")
    if any(bin(record.tracks).count("1") != 1 or record.length != INTAKE_RUN
           for record in outcome.records):
        problems.append("a record holds more than one run")
    if outcome.top.open_at_end != 2 or not outcome.top.stuck:
        problems.append("the last two regions do not stay open")
    return case, outcome, problems


# ----------------------------------------------------------------------------
# Case: drain
# ----------------------------------------------------------------------------

# The other groups start LAG lines after group 0, so group 0 leads by the
# largest position difference that its FIFO holds. Every dropout covers
# tracks 0 to 3, and they come one per wait of LAG + LAG_WAIT positions, so
# group 0 writes the four events that the bound leaves room for in each
# wait. After DRAIN_TURN positions group 0 takes a sample on every other
# line for 2 LAG lines and goes on writing while the others catch up and its
# FIFO drains. The wider dropouts give the other groups their events at the
# same keys, so the merge takes up to 16 events from one tape position.
DRAIN_LENGTH = 2400
DRAIN_TURN = 1536
DRAIN_FIRST = 320
DRAIN_PITCH = LAG + LAG_WAIT
DRAIN_RUN = 20
DRAIN_TRACKS = (tuple(range(4)), tuple(range(8)), tuple(range(16)),
                tuple(range(6)), tuple(range(12)), tuple(range(4)))


def drain_valid():
    halves = np.tile(np.array([True, False]), LAG)
    leading = np.concatenate((np.ones(DRAIN_TURN, dtype=bool), halves,
                              np.ones(DRAIN_LENGTH - DRAIN_TURN - LAG, dtype=bool)))
    trailing = np.concatenate((np.zeros(LAG, dtype=bool), np.ones(DRAIN_LENGTH, dtype=bool)))
    return [leading] + [trailing.copy() for _ in range(GROUPS - 1)]


def drain_defects():
    """Dropouts that stay inside one segment, so each track writes one event."""
    defects = []
    start = DRAIN_FIRST
    while start + DRAIN_RUN + 140 <= DRAIN_LENGTH:
        assert start % SEGMENT_LENGTH + DRAIN_RUN + 8 <= SEGMENT_LENGTH
        tracks = DRAIN_TRACKS[len(defects) % len(DRAIN_TRACKS)]
        defects.append(Defect(tracks, start, DRAIN_RUN, CLASS_DROPOUT, kind="weak",
                              seed=1300 + len(defects)))
        start += DRAIN_PITCH
    return defects


def build_drain():
    valid = drain_valid()
    return settle("drain", Tape(DRAIN_LENGTH, seed=12), drain_defects(),
                  lambda tape: Case("drain", tape, CONFIG, valid))


# ----------------------------------------------------------------------------
# Case: burst16
# ----------------------------------------------------------------------------

# Every group takes a sample on every line, so all four stay at one position,
# and every dropout covers the 16 tracks. The merge then gets 16 events of
# one key at once, four from each FIFO. Each segment from the second on holds
# four of them, BURST16_PITCH positions apart, and none crosses a segment
# end, so every track writes one event for each.
BURST16_LENGTH = 3072
BURST16_SEGMENTS = 10
BURST16_PITCH = 57
BURST16_OFFSET = 8
BURST16_RUN = 20
BURST16_TRACKS = tuple(range(GROUPS * TRACKS_PER_GROUP))


def burst16_defects():
    defects = []
    for segment in range(1, BURST16_SEGMENTS + 1):
        start = SEGMENT_LENGTH * segment + BURST16_OFFSET
        while start + BURST16_RUN + 8 <= SEGMENT_LENGTH * (segment + 1):
            defects.append(Defect(BURST16_TRACKS, start, BURST16_RUN, CLASS_DROPOUT,
                                  kind="weak", seed=1600 + len(defects)))
            start += BURST16_PITCH
    assert defects[-1].last + 140 <= BURST16_LENGTH
    return defects


def build_burst16():
    return settle("burst16", Tape(BURST16_LENGTH, seed=16), burst16_defects(),
                  lambda tape: Case("burst16", tape, CONFIG))


def burst16_rates(defects):
    """Events per core_clk cycle asked of the intake within a segment's
    dropouts and over a whole segment, with one position per cycle."""
    events = len(BURST16_TRACKS)
    per_segment = events * len(defects) / BURST16_SEGMENTS
    return events / BURST16_PITCH, per_segment / SEGMENT_LENGTH


# ----------------------------------------------------------------------------
# Case: gaps
# ----------------------------------------------------------------------------

# Every cluster opens eight regions in table order. Its head on track 0
# comes first, then the regions on tracks 2, 4 and 6, which bridge runs on
# tracks 1, 3 and 5 merge into the head, so that their slots are retired.
# Four regions of their own follow on tracks 8, 10 and 12, one of these
# tracks taking a second run more than the close gap after its first.
#
# Seven regions open ahead of the first cluster, so every head lies in the
# last slot of a group of eight. Its close passes the three retired slots
# and lands on the fourth slot of the next group, with the four regions of
# its cluster still open there. The 33 clusters take the table once round,
# so the close pointer enters every group of eight in this way, the last one
# across the wrap from slot 255 to slot 3. The first of the seven is a run
# on track 15 that holds the close pointer until it ends at 939, so the
# clusters behind it close back to back, and the later ones one at a time.
GAPS_LENGTH = 2700
GAPS_HOLD = Run(15, 240, 939)
GAPS_AHEAD_FIRST = 264
GAPS_AHEAD_TRACKS = (0, 2, 4, 6, 8, 10)
GAPS_PITCH = 64
GAPS_CLUSTERS = 33
GAPS_RETIRED = (2, 4, 6)
GAPS_BRIDGES = (1, 3, 5)
GAPS_OWN = (8, 10, 12)
GAPS_CLUSTER_RECORDS = 5
GAPS_BLOCK = 8


class SlotTrace(Top):
    """Region table that notes the slot of each close, the slot in use that
    the close pointer moves to and the regions then open."""

    def __init__(self, config):
        super().__init__(config)
        self.steps = []

    def close(self, early):
        slot = self.close_pointer
        super().close(early)
        if self.held:
            still_open = sum(1 for region in self.table if region is not None and region.live)
            self.steps.append((slot, self.close_pointer, still_open))


def close_steps(case, outcome):
    trace = SlotTrace(case.config)
    trace.run([[word for _, word in result.words] for result in outcome.groups])
    return trace.steps


def gaps_cluster(rng, base):
    head_last = base + rng.randint(3, 6)
    runs = [Run(0, base, head_last)]
    ends = [head_last]
    for track in GAPS_RETIRED:
        first = base + track // 2 + rng.randint(1, 4)
        ends.append(max(ends[-1] + 1, first + rng.randint(2, 6)))
        runs.append(Run(track, first, ends[-1]))

    # each bridge starts within the close gap of both neighbours
    bridge_last = ends[-1]
    for index, track in enumerate(GAPS_BRIDGES):
        first = min(ends[index + 1] + rng.randint(2, 10), ends[index] + CONFIG.close_gap - 2)
        bridge_last = max(bridge_last + 1, first + rng.randint(3, 8))
        runs.append(Run(track, first, bridge_last))

    own = []
    for track in GAPS_OWN:
        first = base + rng.randint(8, 20)
        own.append(Run(track, first, max(first + rng.randint(3, 20), ends[-1] + 1)))
    again = rng.choice(own)
    first = again.last + CONFIG.close_gap + 1 + rng.randint(0, 3)
    own.append(Run(again.track, first, first + rng.randint(2, 6)))
    assert own[-1].last < base + GAPS_PITCH
    return runs + own


def gaps_runs():
    rng = random.Random(21)
    runs = [GAPS_HOLD]
    for index, track in enumerate(GAPS_AHEAD_TRACKS):
        first = GAPS_AHEAD_FIRST + 3 * index
        runs.append(Run(track, first, first + rng.randint(3, 8)))
    for cluster in range(GAPS_CLUSTERS):
        runs += gaps_cluster(rng, GAPS_AHEAD_FIRST + GAPS_PITCH * (cluster + 1))
    assert max(run.last for run in runs) + 200 <= GAPS_LENGTH
    return runs


def build_gaps():
    runs = gaps_runs()
    tape = Tape(GAPS_LENGTH, seed=21)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=2100 + number)
    case = Case("gaps", tape, CONFIG)
    outcome = case.run(*NOMINAL_TIMING)

    flagged, _ = rules_expected(runs, CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)
    regions = 1 + len(GAPS_AHEAD_TRACKS) + GAPS_CLUSTER_RECORDS * GAPS_CLUSTERS
    if len(outcome.records) != regions or any(record.early for record in outcome.records):
        problems.append(f"{len(outcome.records)} records, {regions} regions expected, none early")

    # closes that pass three retired slots into the fourth of the next group
    entered = {following // GAPS_BLOCK for slot, following, _ in close_steps(case, outcome)
               if following % GAPS_BLOCK == 3 and following == (slot + 4) % TABLE_SLOTS}
    if len(entered) != TABLE_SLOTS // GAPS_BLOCK:
        problems.append(f"{len(entered)} groups of eight slots entered past retired slots")
    return case, outcome, problems


def gaps_line(case, outcome):
    steps = close_steps(case, outcome)
    skips = sum(1 for slot, following, _ in steps
                if following // GAPS_BLOCK != slot // GAPS_BLOCK
                and following != (slot + 1) % TABLE_SLOTS)
    most = max(still_open for _, _, still_open in steps)
    return (f"gaps: {skips} closes pass retired slots into another group of eight, "
            f"up to {most} regions open after a close")


# ----------------------------------------------------------------------------
# Case: merge_wait
# ----------------------------------------------------------------------------

# The bench holds rec_ready low while this case streams. The regions on
# track 8 come first, and the first three of them close and fill the record
# path, so the close of the fourth (MERGE_WAIT_HELD) has to wait for the
# record port. Its close is due only on group 3's periodic marker at 447,
# because the run on track 12 holds that group's watermark at its start
# until then. By that marker the regions on tracks 3 and 1 are open, in that
# order, and the run on track 2 follows it and joins both, so that its event
# waits on the held close with the region of track 1 to retire. The close
# restarts its lookup when the bench raises rec_ready.
MERGE_WAIT_LENGTH = 768
MERGE_WAIT_AHEAD = (Run(8, 262, 266), Run(8, 290, 294), Run(8, 318, 322))
MERGE_WAIT_HELD = Run(8, 350, 356)
MERGE_WAIT_HOLD = Run(12, 365, 420)
MERGE_WAIT_OLDER = Run(3, 400, 425)
MERGE_WAIT_RETIRED = Run(1, 405, 430)
MERGE_WAIT_JOIN = Run(2, 430, 460)
MERGE_WAIT_MARKER = 447


def merge_wait_runs():
    return list(MERGE_WAIT_AHEAD) + [MERGE_WAIT_HELD, MERGE_WAIT_HOLD, MERGE_WAIT_OLDER,
                                     MERGE_WAIT_RETIRED, MERGE_WAIT_JOIN]


def build_merge_wait():
    runs = merge_wait_runs()
    tape = Tape(MERGE_WAIT_LENGTH, seed=31)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=3100 + number)
    case = Case("merge_wait", tape, CONFIG)
    outcome = case.run(*NOMINAL_TIMING)

    flagged, _ = rules_expected(runs, CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)

    # the held close is due on the marker and not before it
    gap = CONFIG.close_gap
    hold, held = MERGE_WAIT_HOLD, MERGE_WAIT_HELD
    if not (hold.first <= held.last + gap < MERGE_WAIT_MARKER + 1):
        problems.append("the run on track 12 does not hold the fourth close to the marker")
    if not (MERGE_WAIT_RETIRED.last < MERGE_WAIT_MARKER < MERGE_WAIT_JOIN.last):
        problems.append("the marker does not fall between the retired region and the join")
    if MERGE_WAIT_JOIN.first > hold.last + gap:
        problems.append("track 12 closes while the join waits")

    # one record for tracks 1 to 3, after the held close and track 12
    masks = [record.tracks for record in outcome.records]
    wanted = [1 << 8] * 4 + [1 << 12, 0b1110]
    if masks != wanted or any(record.early for record in outcome.records):
        problems.append(f"records of tracks {[hex(mask) for mask in masks]}, "
                        f"expected {[hex(mask) for mask in wanted]}, none early")
    return case, outcome, problems


# ----------------------------------------------------------------------------
# Case: close_burst
# ----------------------------------------------------------------------------

# A run on track 15 opens the oldest region and holds the close pointer for
# 4,200 positions, while short runs on the even tracks 0 to 12 open regions
# behind it, one every CLOSE_BURST_PITCH positions, which become due. When
# the long run ends they close back to back. From CLOSE_BURST_DENSE on a
# short run comes every CLOSE_BURST_DENSE_PITCH positions, so that events
# keep arriving on all four groups through that burst of closes. No track
# takes a second run within the close gap, and no two even tracks touch, so
# every short run is a region of its own.
CLOSE_BURST_LENGTH = 6200
CLOSE_BURST_HOLD = Run(15, 300, 4499)
CLOSE_BURST_FIRST = 530
CLOSE_BURST_PITCH = 20
CLOSE_BURST_DENSE = 4400
CLOSE_BURST_DENSE_PITCH = 5
CLOSE_BURST_DENSE_LAST = 5800
CLOSE_BURST_TRACKS = (0, 2, 4, 6, 8, 10, 12)
CLOSE_BURST_RUN = 3


def close_burst_runs():
    starts = list(range(CLOSE_BURST_FIRST, CLOSE_BURST_DENSE, CLOSE_BURST_PITCH))
    starts += list(range(CLOSE_BURST_DENSE, CLOSE_BURST_DENSE_LAST, CLOSE_BURST_DENSE_PITCH))
    runs = [CLOSE_BURST_HOLD]
    for index, first in enumerate(starts):
        offset = first % SEGMENT_LENGTH
        if offset + CLOSE_BURST_RUN > SEGMENT_LENGTH:
            first += SEGMENT_LENGTH - offset
        track = CLOSE_BURST_TRACKS[index % len(CLOSE_BURST_TRACKS)]
        runs.append(Run(track, first, first + CLOSE_BURST_RUN - 1))
    return runs


def build_close_burst():
    runs = close_burst_runs()
    tape = Tape(CLOSE_BURST_LENGTH, seed=43)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=4100 + number)
    case = Case("close_burst", tape, CONFIG)
    outcome = case.run(*NOMINAL_TIMING)

    flagged, _ = rules_expected(runs, CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)
    if len(outcome.records) != len(runs) or any(record.early for record in outcome.records):
        problems.append(f"{len(outcome.records)} records from {len(runs)} runs, none early expected")
    hold = CLOSE_BURST_HOLD
    if outcome.records and (outcome.records[0].start, outcome.records[0].length) != (
            hold.first, hold.last - hold.first + 1):
        problems.append("the run on track 15 is not the first record")
    return case, outcome, problems


def close_burst_line(outcome):
    """Regions open behind the long one when it closes, which the close burst
    then takes out back to back."""
    top = outcome.top
    first_close = top.closes[0][0]
    behind = sum(1 for index, _ in top.openings if index <= first_close) - 1
    burst = sum(1 for index, _ in top.closes if index == first_close)
    return (f"close_burst: {behind} regions open behind the long one, {burst} close "
            f"with it, one short run every {CLOSE_BURST_DENSE_PITCH} positions from "
            f"{CLOSE_BURST_DENSE}")


# ----------------------------------------------------------------------------
# Case: write_wait
# ----------------------------------------------------------------------------

# The run on track 3 extends the region of track 4, the only one open, so
# its write goes to the slot at the close pointer. Group 0's next periodic
# marker moves its watermark past the first end of that region plus the
# gap, and the other groups' watermarks are past it already, but none is
# past the new end. The run on track 0 that ends on that marker's position
# is written after the marker and joins the regions of tracks 0 and 1, so
# its two reads come while the extend waits to write. Groups 1 to 3 trail
# group 0 by a few positions, so that the extend, the marker and the merge
# are already in group 0's head buffer when the other groups' markers let
# the merge go on, and leave the intake back to back.
WRITE_WAIT_LENGTH = 900
WRITE_WAIT_TRAIL = 8
WRITE_WAIT_BASE = 512
WRITE_WAIT_HEAD = Run(4, WRITE_WAIT_BASE + 20, WRITE_WAIT_BASE + 26)
WRITE_WAIT_OLDER = Run(0, WRITE_WAIT_BASE + 25, WRITE_WAIT_BASE + 30)
WRITE_WAIT_RETIRED = Run(1, WRITE_WAIT_BASE + 48, WRITE_WAIT_BASE + 51)
WRITE_WAIT_EXTEND = Run(3, WRITE_WAIT_BASE + 36, WRITE_WAIT_BASE + 80)
WRITE_WAIT_MERGE = Run(0, WRITE_WAIT_BASE + 44, WRITE_WAIT_BASE + 95)


def write_wait_runs():
    return [WRITE_WAIT_HEAD, WRITE_WAIT_OLDER, WRITE_WAIT_RETIRED, WRITE_WAIT_EXTEND,
            WRITE_WAIT_MERGE]


def write_wait_valid():
    leading = np.concatenate((np.ones(WRITE_WAIT_LENGTH, dtype=bool),
                              np.zeros(WRITE_WAIT_TRAIL, dtype=bool)))
    trailing = np.concatenate((np.zeros(WRITE_WAIT_TRAIL, dtype=bool),
                               np.ones(WRITE_WAIT_LENGTH, dtype=bool)))
    return [leading] + [trailing.copy() for _ in range(GROUPS - 1)]


def build_write_wait():
    runs = write_wait_runs()
    tape = Tape(WRITE_WAIT_LENGTH, seed=51)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=5100 + number)
    case = Case("write_wait", tape, CONFIG, write_wait_valid())
    outcome = case.run(*NOMINAL_TIMING)

    flagged, _ = rules_expected(runs, CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)

    # the extend, group 0's marker and the merge in turn
    merged = outcome.top.merged
    ends = [(group, None if isinstance(word, Marker) else word.end) for group, word in merged]
    index = ends.index((0, wrap(WRITE_WAIT_EXTEND.last)))
    group, marker = merged[index + 1]
    if (group != 0 or not isinstance(marker, Marker)
            or ends[index + 2] != (0, wrap(WRITE_WAIT_MERGE.last))):
        problems.append("the extend, the marker and the merge do not follow each other")

    # that marker makes the first end due and not the new one
    gap = CONFIG.close_gap
    for group in range(GROUPS):
        last = [word for other, word in merged[:index + 2]
                if other == group and isinstance(word, Marker)][-1]
        if not is_after(last.watermark, wrap(WRITE_WAIT_HEAD.last + gap)):
            problems.append(f"group {group} holds the first end of the head")
        if is_after(last.watermark, wrap(WRITE_WAIT_EXTEND.last + gap)):
            problems.append(f"group {group} passes the new end of the head")

    masks = [record.tracks for record in outcome.records]
    wanted = [(1 << 3) | (1 << 4), (1 << 0) | (1 << 1)]
    if masks != wanted or any(record.early for record in outcome.records):
        problems.append(f"records of tracks {[hex(mask) for mask in masks]}, "
                        f"expected {[hex(mask) for mask in wanted]}, none early")
    return case, outcome, problems


# ----------------------------------------------------------------------------
# Case: survivor_wrap
# ----------------------------------------------------------------------------

# Short runs on the even tracks open and close 255 regions, so that the run
# on track 0 that follows opens the last slot of the table and stands at
# the close pointer, and the later regions open across the wrap below it.
# A merge of three on tracks 9 to 11 comes right before the second run on
# track 0, which joins that region and the region of track 1, so this
# event waits two cycles after its lookup before the merger takes it. The
# run on track 2 comes next. It joins the same region through the row of
# track 1 and the region of track 3, which is younger but lies in a lower
# slot, so the survivor must be chosen by age from the close pointer with
# the row of track 1 moved to the survivor. The region at the close pointer
# cannot close while these events pass, because each of them joins it.
SURVIVOR_WRAP_LENGTH = 2200
SURVIVOR_WRAP_FILL_FIRST = 64
SURVIVOR_WRAP_FILL_PITCH = 6
SURVIVOR_WRAP_FILL_RUN = 3
SURVIVOR_WRAP_FILL_TRACKS = (0, 2, 4, 6, 8, 10, 12, 14)
SURVIVOR_WRAP_BASE = 1792
SURVIVOR_WRAP_OLDEST = Run(0, SURVIVOR_WRAP_BASE + 10, SURVIVOR_WRAP_BASE + 16)
SURVIVOR_WRAP_CENTRE = Run(10, SURVIVOR_WRAP_BASE + 14, SURVIVOR_WRAP_BASE + 18)
SURVIVOR_WRAP_YOUNGER = Run(3, SURVIVOR_WRAP_BASE + 30, SURVIVOR_WRAP_BASE + 34)
SURVIVOR_WRAP_RETIRED = Run(1, SURVIVOR_WRAP_BASE + 36, SURVIVOR_WRAP_BASE + 40)
SURVIVOR_WRAP_SIDES = (Run(9, SURVIVOR_WRAP_BASE + 36, SURVIVOR_WRAP_BASE + 40),
                       Run(11, SURVIVOR_WRAP_BASE + 37, SURVIVOR_WRAP_BASE + 41))
SURVIVOR_WRAP_THREE = Run(10, SURVIVOR_WRAP_BASE + 28, SURVIVOR_WRAP_BASE + 50)
SURVIVOR_WRAP_TWO = Run(0, SURVIVOR_WRAP_BASE + 26, SURVIVOR_WRAP_BASE + 52)
SURVIVOR_WRAP_JOIN = Run(2, SURVIVOR_WRAP_BASE + 44, SURVIVOR_WRAP_BASE + 56)


def survivor_wrap_runs():
    runs = []
    first = SURVIVOR_WRAP_FILL_FIRST
    while len(runs) < TABLE_SLOTS - 1:
        offset = first % SEGMENT_LENGTH
        if offset + SURVIVOR_WRAP_FILL_RUN > SEGMENT_LENGTH:
            first += SEGMENT_LENGTH - offset
        track = SURVIVOR_WRAP_FILL_TRACKS[len(runs) % len(SURVIVOR_WRAP_FILL_TRACKS)]
        runs.append(Run(track, first, first + SURVIVOR_WRAP_FILL_RUN - 1))
        first += SURVIVOR_WRAP_FILL_PITCH
    assert runs[-1].last + 3 * MARKER_INTERVAL < SURVIVOR_WRAP_BASE
    runs += [SURVIVOR_WRAP_OLDEST, SURVIVOR_WRAP_CENTRE, SURVIVOR_WRAP_YOUNGER,
             SURVIVOR_WRAP_RETIRED, *SURVIVOR_WRAP_SIDES, SURVIVOR_WRAP_THREE,
             SURVIVOR_WRAP_TWO, SURVIVOR_WRAP_JOIN]
    return runs


class JoinTrace(Top):
    """Region table that notes, for each event, its track and end, the close
    pointer, the survivor and the slots that it retires."""

    def __init__(self, config):
        super().__init__(config)
        self.joins = []

    def correlate(self, group, event):
        live = [slot for slot, region in enumerate(self.table)
                if region is not None and region.live]
        pointer = self.close_pointer
        super().correlate(group, event)
        track = TRACKS_PER_GROUP * group + event.track
        retired = [slot for slot in live
                   if self.table[slot] is not None and not self.table[slot].live]
        self.joins.append((track, event.end, pointer, self.entries[track].slot, retired))


def build_survivor_wrap():
    runs = survivor_wrap_runs()
    tape = Tape(SURVIVOR_WRAP_LENGTH, seed=61)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=6100 + number)
    case = Case("survivor_wrap", tape, CONFIG)
    outcome = case.run(*NOMINAL_TIMING)

    flagged, _ = rules_expected(runs, CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)

    # one record for each filling run and one for each merged group of runs
    wanted = TABLE_SLOTS - 1 + 2
    if len(outcome.records) != wanted or any(record.early for record in outcome.records):
        problems.append(f"{len(outcome.records)} records, {wanted} expected, none early")

    trace = JoinTrace(case.config)
    trace.run([[word for _, word in result.words] for result in outcome.groups])
    keys = [(track, end) for track, end, _, _, _ in trace.joins]
    oldest = keys.index((SURVIVOR_WRAP_OLDEST.track, wrap(SURVIVOR_WRAP_OLDEST.last)))
    three = keys.index((SURVIVOR_WRAP_THREE.track, wrap(SURVIVOR_WRAP_THREE.last)))
    last = TABLE_SLOTS - 1
    if trace.joins[oldest][2:4] != (last, last):
        problems.append(f"the oldest region opens slot {trace.joins[oldest][3]}, not {last}")
    if (keys[three + 1:three + 3] != [(run.track, wrap(run.last))
                                      for run in (SURVIVOR_WRAP_TWO, SURVIVOR_WRAP_JOIN)]
            or len(trace.joins[three][4]) != 2):
        problems.append("the merge of three, the merge and the join do not follow each other")
    for _, _, pointer, survivor, retired in trace.joins[three + 1:three + 3]:
        if pointer != last or survivor != last or len(retired) != 1 or retired[0] >= last:
            problems.append(f"survivor {survivor} and retired {retired} with the close pointer "
                            f"at {pointer}")
    return case, outcome, problems


# ----------------------------------------------------------------------------
# Cases: dropout_train, intake_rate and intake_margin
# ----------------------------------------------------------------------------

# Dropouts on all 16 tracks from one position, every pitch positions with no
# rest. Each track's run is a weak run of its own length, 8 to 20 samples,
# inside one segment, so every track writes one event with its own end for
# each dropout. The groups stay at one position, so the intake is asked for
# 16 events every pitch core_clk cycles. dropout_train runs at a pitch of
# 57; intake_rate at 48, one event every three cycles, the intake's
# specified rate; intake_margin at 50 on average, with pitches of 44 to 56.
TRAIN_TRACKS = GROUPS * TRACKS_PER_GROUP
TRAIN_FIRST = 256
TRAIN_SHORTEST = 8
TRAIN_LONGEST = 20
TRAIN_TAIL = 160


def train_defects(pitch, count, seed):
    rng = random.Random(seed)
    defects = []
    start = TRAIN_FIRST
    for _ in range(count):
        offset = start % SEGMENT_LENGTH
        room = SEGMENT_LENGTH - offset
        first = start
        if room < TRAIN_SHORTEST:
            first = start - (TRAIN_SHORTEST - room)
            room = TRAIN_SHORTEST
        for track in range(TRAIN_TRACKS):
            length = rng.randint(TRAIN_SHORTEST, min(TRAIN_LONGEST, room))
            defects.append(Defect((track,), first, length, CLASS_DROPOUT, kind="weak",
                                  seed=seed + len(defects)))
        start += pitch
    return defects


def build_train(name, pitch, count, seed):
    """One dropout record of all 16 tracks for each dropout. A flag may reach
    a sample or two ahead of a weak run, where the tape's own bits meet it."""
    defects = train_defects(pitch, count, seed)
    length = defects[-1].last + TRAIN_TAIL
    case, outcome, defects = settle(name, Tape(length, seed=seed), defects,
                                    lambda tape: Case(name, tape, CONFIG), check_intent=False)
    starts = sorted({defect.start for defect in defects})
    records = outcome.records
    if (len(records) != len(starts)
            or any(not 0 <= start - record.start <= 2 or record.tracks != (1 << TRAIN_TRACKS) - 1
                   or record.kind != CLASS_DROPOUT or record.early
                   for start, record in zip(starts, records))):
        raise SystemExit(f"{name}: {len(records)} records do not match {len(starts)} dropouts")
    return case, outcome, defects


def train_line(name, defects):
    starts = sorted({defect.start for defect in defects})
    pitches = [later - earlier for earlier, later in zip(starts, starts[1:])]
    span = starts[-1] - starts[0]
    rate = TRAIN_TRACKS * (len(starts) - 1) / span
    return (f"{name}: {len(starts)} dropouts of 16 tracks, pitch {min(pitches)} to "
            f"{max(pitches)}, {rate:.3f} events a cycle over {span} positions")


# ----------------------------------------------------------------------------
# Case: join_order
# ----------------------------------------------------------------------------

# The bench holds rec_ready low over a window of lines for each group g in
# turn. Inside it, runs of 4 samples on the even tracks of the three other
# groups open more regions than the table holds. None of them can close
# while the record port is stalled, so the table fills, the intake stops at
# the next opening and the FIFO of group g fills with its markers. A
# dropout on the four tracks of group g then finds that FIFO full, so each
# of its slots takes a second event behind the dropout: a second piece on
# tracks 0 and 2, and a later run on tracks 1 and 3 that starts more than
# the close gap after both. The second pieces must leave the group before
# the later runs. If the later run of track 1 comes first, the second piece
# of track 2 joins it and the dropout into one region.
JOIN_ORDER_FIRST = 400
JOIN_ORDER_LEAD = 300
JOIN_ORDER_FILLERS = 264
JOIN_ORDER_SHORTEST_PITCH = 14
JOIN_ORDER_LONGEST_PITCH = 17
JOIN_ORDER_FILLER_RUN = 4
JOIN_ORDER_WAIT = 1500
JOIN_ORDER_RELEASE = 200
JOIN_ORDER_DRAIN = 1200
JOIN_ORDER_TAIL = 160
JOIN_ORDER_SPAN = 60
JOIN_ORDER_DROPOUT = (0, 7)
JOIN_ORDER_SECOND = (16, 19)
JOIN_ORDER_LATER = (50, 59)


@dataclass(frozen=True)
class Stall:
    """Lines low to high - 1 with rec_ready low, the group whose FIFO fills
    with markers in them, and the position of that group's dropout."""
    low:      int
    high:     int
    group:    int
    position: int


def outside_segment_end(first, length):
    offset = first % SEGMENT_LENGTH
    if offset + length > SEGMENT_LENGTH:
        return first + SEGMENT_LENGTH - offset
    return first


def join_order_runs():
    rng = random.Random(33)
    runs = []
    stalls = []
    low = JOIN_ORDER_FIRST
    for group in range(GROUPS):
        tracks = [TRACKS_PER_GROUP * other + lane for other in range(GROUPS) if other != group
                  for lane in (0, 2)]
        first = low + JOIN_ORDER_LEAD
        for index in range(JOIN_ORDER_FILLERS):
            first = outside_segment_end(first, JOIN_ORDER_FILLER_RUN)
            runs.append(Run(tracks[index % len(tracks)], first, first + JOIN_ORDER_FILLER_RUN - 1))
            first += rng.randint(JOIN_ORDER_SHORTEST_PITCH, JOIN_ORDER_LONGEST_PITCH)

        position = outside_segment_end(runs[-1].last + JOIN_ORDER_WAIT, JOIN_ORDER_SPAN + 8)
        base = TRACKS_PER_GROUP * group
        for lane in range(TRACKS_PER_GROUP):
            runs.append(Run(base + lane, position + JOIN_ORDER_DROPOUT[0],
                            position + JOIN_ORDER_DROPOUT[1]))
        for lane in (0, 2):
            runs.append(Run(base + lane, position + JOIN_ORDER_SECOND[0],
                            position + JOIN_ORDER_SECOND[1]))
        for lane in (1, 3):
            runs.append(Run(base + lane, position + JOIN_ORDER_LATER[0],
                            position + JOIN_ORDER_LATER[1]))

        high = position + JOIN_ORDER_RELEASE
        stalls.append(Stall(low, high, group, position))
        low = high + JOIN_ORDER_DRAIN
    return runs, stalls


def join_order_regions(runs, stalls):
    """Expected records as (tracks, first, last): one for each filling run,
    and for each group its dropout with the second pieces and the two later
    runs apart."""
    regions = []
    for stall in stalls:
        inside = [run for run in runs if stall.low <= run.first < stall.high]
        base = TRACKS_PER_GROUP * stall.group
        regions += [(1 << run.track, run.first, run.last) for run in inside
                    if run.track // TRACKS_PER_GROUP != stall.group]
        regions.append((0xF << base, stall.position + JOIN_ORDER_DROPOUT[0],
                        stall.position + JOIN_ORDER_SECOND[1]))
        regions += [(1 << (base + lane), stall.position + JOIN_ORDER_LATER[0],
                     stall.position + JOIN_ORDER_LATER[1]) for lane in (1, 3)]
    return regions


# Flags may reach a few samples past a run, where the tape's own bits meet
# it, and between the dropout and the second pieces of tracks 0 and 2. The
# records show whether any of them matters.
JOIN_ORDER_REACH = 8


def build_join_order():
    runs, stalls = join_order_runs()
    length = stalls[-1].high + JOIN_ORDER_DRAIN + JOIN_ORDER_TAIL
    tape = Tape(length, seed=33)
    for number, run in enumerate(runs):
        tape.add_weak_run((run.track,), run.first, run.last, seed=3300 + number)
    case = Case("join_order", tape, CONFIG)
    outcome = case.run(*NOMINAL_TIMING)

    reach = [Run(run.track, run.first - JOIN_ORDER_REACH, run.last + JOIN_ORDER_REACH)
             for run in runs]
    flagged, _ = rules_expected(reach, CONFIG.min_length)
    problems = unexpected_flags(outcome, flagged)

    # more openings in each window than the table holds
    for stall in stalls:
        fillers = sum(1 for run in runs if stall.low <= run.first < stall.position
                      and run.track // TRACKS_PER_GROUP != stall.group)
        if fillers <= TABLE_SLOTS:
            problems.append(f"{fillers} regions open in the window of group {stall.group}")
        if stall.high - stall.position <= JOIN_ORDER_LATER[1]:
            problems.append(f"rec_ready rises before the later runs of group {stall.group}")

    # records in order of their first samples
    regions = sorted(join_order_regions(runs, stalls), key=lambda region: region[1])
    records = outcome.records
    if len(records) != len(regions) or any(record.early for record in records):
        problems.append(f"{len(records)} records, {len(regions)} regions expected, none early")
    for record, (tracks, first, last) in zip(records, regions):
        end = record.start + record.length - 1
        if record.tracks != tracks or not first - 2 <= record.start <= first \
                or not last <= end <= last + 2:
            problems.append(f"record {record} where tracks {tracks:#x} from {first} to {last} "
                            f"are expected")
            break
    return case, outcome, stalls, problems


def join_order_line(stalls):
    return "join_order: " + ", ".join(
        f"group {stall.group} stalled from {stall.low} to {stall.high - 1}, "
        f"dropout at {stall.position}" for stall in stalls)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def summary_line(name, case, outcome, vectors):
    records = outcome.records
    kinds = [sum(1 for record in records if record.kind == kind) for kind in range(3)]
    early = sum(record.early for record in records)
    events = "/".join(str(len(words)) for words in vectors["events"])
    stats = [stat for result in outcome.groups for stat in result.detector_stats]
    spread = max(stat[0] for stat in stats)
    difference = max(stat[1] for stat in stats)
    return (f"{name:<10} cycles {case.cycles:>6}  records {len(records):>4} "
            f"(other {kinds[0]}, dropout {kinds[1]}, scratch {kinds[2]}, early {early})  "
            f"history {len(vectors['history']):>4}  events {events}  "
            f"metric spread {spread}, difference {difference}")


def longest_burst(outcome):
    sizes = {}
    for index, _ in outcome.top.closes:
        sizes[index] = sizes.get(index, 0) + 1
    return max(sizes.values())


def main():
    problems = []
    summaries = []
    lines = []
    results = {
        "workload": build_workload(),
        "review_r1": build_review_r1(),
        "dense": build_dense(),
        "burst": build_burst(),
        "overflow": build_overflow(),
        "lag": build_lag(),
        "idle_end": build_idle_end(),
        "drain": build_drain(),
        "burst16": build_burst16(),
        "dropout_train": build_train("dropout_train", 57, 158, 5700),
        "intake_rate": build_train("intake_rate", 48, 128, 4800),
        "intake_margin": build_train("intake_margin", 50, 122, 4850),
    }

    for name, (case, outcome, defects) in results.items():
        found = check_clean(case, outcome)
        found += check_stop_windows(case)
        found += check_timing(case, outcome)
        stray = stray_flags(outcome, defects)
        if stray:
            found.append(f"flags outside the defects {stray[:4]}")
        if name == "burst":
            failing, extra = unmatched_defects(outcome.records, defects)
            if failing or extra:
                found.append(f"defects {failing} unmatched, {extra} extra records")
        if name == "review_r1" and len(outcome.records) != 1:
            found.append(f"{len(outcome.records)} records instead of one")
        if name == "overflow":
            for number, drained, samples, held in overflow_drains(outcome):
                lines.append(f"overflow: early close at record {number}, {drained} records "
                             f"drain, next opening {samples} samples later with {held} "
                             f"regions held")
                if number not in (0, 257) or samples < 200:
                    found.append("early closes moved, revise the exactness notes")
        if name == "dense":
            second = outcome.groups[0].second_entries
            lines.append(f"dense: {second} events written into a slot holding one")
            if second < DENSE_SECOND_ENTRIES:
                found.append("too few slots hold two entries")
        if name == "burst":
            lines.append(f"burst: longest run of records closed together "
                         f"{longest_burst(outcome)}")
        if name == "lag":
            held, group = waiting_words(outcome)
            lines.append(f"lag: group 0 leads by {LAG} and then trails by {LAG}, at most {held} "
                         f"words of group {group} wait on the other groups")
        if name == "drain":
            held, group = waiting_words(outcome)
            lines.append(f"drain: group 0 leads by {LAG} with a dropout every {DRAIN_PITCH} "
                         f"positions, at most {held} words of group {group} wait on the others")
        if name in ("dropout_train", "intake_rate", "intake_margin"):
            lines.append(train_line(name, defects))
        if name == "burst16":
            within, average = burst16_rates(defects)
            lines.append(f"burst16: 16 events every {BURST16_PITCH} positions, {within:.3f} "
                         f"events a cycle within a segment's dropouts and {average:.3f} over "
                         f"the segment")
        problems += [f"{name}: {text}" for text in found]
        if not found:
            vectors = write_case(case, outcome)
            summaries.append(summary_line(name, case, outcome, vectors))

    case, outcome, found = build_rules()
    found += check_clean(case, outcome)
    problems += [f"rules: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome)
        summaries.append(summary_line("rules", case, outcome, vectors))
        second = "/".join(str(result.second_entries) for result in outcome.groups)
        lines.append(f"rules: events written into a slot holding one {second}")

    # The intake case ends with two regions open and the merge waiting on
    # group 2, on purpose, so it has its own checks.
    case, outcome, found = build_intake()
    problems += [f"intake: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome)
        summaries.append(summary_line("intake", case, outcome, vectors))
        lines.append(f"intake: {len(outcome.records)} records, "
                     f"{outcome.top.open_at_end} regions open at the end")

    case, outcome, found = build_gaps()
    found += check_clean(case, outcome)
    problems += [f"gaps: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome)
        summaries.append(summary_line("gaps", case, outcome, vectors))
        lines.append(gaps_line(case, outcome))

    case, outcome, found = build_merge_wait()
    found += check_clean(case, outcome)
    problems += [f"merge_wait: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome)
        summaries.append(summary_line("merge_wait", case, outcome, vectors))

    case, outcome, found = build_close_burst()
    found += check_clean(case, outcome)
    problems += [f"close_burst: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome)
        summaries.append(summary_line("close_burst", case, outcome, vectors))
        lines.append(close_burst_line(outcome))

    for name, build in (("write_wait", build_write_wait), ("survivor_wrap", build_survivor_wrap)):
        case, outcome, found = build()
        found += check_clean(case, outcome)
        problems += [f"{name}: {text}" for text in found]
        if not found:
            vectors = write_case(case, outcome)
            summaries.append(summary_line(name, case, outcome, vectors))

    case, outcome, stalls, found = build_join_order()
    found += check_clean(case, outcome)
    problems += [f"join_order: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome, [(stall.low, stall.high, stall.group)
                                             for stall in stalls])
        summaries.append(summary_line("join_order", case, outcome, vectors))
        lines.append(join_order_line(stalls))

    # The wrap case is checked against its own run from position 0, since
    # its defects are placed on the tape before the offset.
    case, outcome, found = build_wrap()
    found += check_clean(case, outcome)
    problems += [f"wrap: {text}" for text in found]
    if not found:
        vectors = write_case(case, outcome)
        summaries.append(summary_line("wrap", case, outcome, vectors))
        lines.append(f"wrap: {len(outcome.records)} records match the run from 0, moved by "
                     f"{WRAP_OFFSET:#x}")

    print("\n".join(summaries + lines))
    if problems:
        print("\n".join(problems), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
