#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# intake_rate_vectors.py  Reliability streams for the intake rate bench
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import group as group_model  # noqa: E402
from formats import (GROUPS, SEGMENT_LENGTH, TRACKS, TRACKS_PER_GROUP,  # noqa: E402
                     Config, Event, decode_word, detector_fill, detector_latency)
from top import Top  # noqa: E402

# The bench drives the run detector with reliabilities, so the detector model
# is bypassed: each row of the data is the reliability of that position.
group_model.detect_period = lambda samples, depth, check_bounds: (np.asarray(samples), (0, 0))

SURVIVOR_DEPTH = 12
CONFIG = Config(depth=SURVIVOR_DEPTH)
LATENCY = detector_latency(SURVIVOR_DEPTH)
FIRST_POSITION = detector_fill(SURVIVOR_DEPTH) - LATENCY
TRAILING_CYCLES = 64


@dataclass
class RateCase:
    name:     str
    length:   int
    runs:     dict
    config:   Config = CONFIG
    seed:     int = 1
    records:  list = field(default_factory=list)
    words:    list = field(default_factory=list)
    events:   list = field(default_factory=list)
    kinds:    dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

def reliabilities(case, group):
    """Reliability of each position on the four tracks of a group."""
    rng = random.Random(case.seed * 16 + group)
    cycles = case.length + TRAILING_CYCLES
    data = np.array([[rng.randrange(16, 32) for _ in range(TRACKS_PER_GROUP)]
                     for _ in range(cycles)], dtype=np.int64)
    for local in range(TRACKS_PER_GROUP):
        for first, last in case.runs.get(TRACKS_PER_GROUP * group + local, []):
            assert FIRST_POSITION <= first <= last < case.length
            for position in range(first, last + 1):
                data[position, local] = rng.randrange(0, CONFIG.threshold)
    return data


def operation_kinds(top, streams):
    """Opens, extends and merges of two and three regions, from the model."""
    kinds = {0: 0, 1: 0, 2: 0, 3: 0}
    model = Top(top.config)
    original = model.correlate

    def counted(group, event):
        before = model.open_pointer
        live = [slot for slot, region in enumerate(model.table)
                if region is not None and region.live]
        original(group, event)
        after = [slot for slot, region in enumerate(model.table)
                 if region is not None and region.live]
        if model.open_pointer != before:
            kinds[0] += 1
        else:
            kinds[1 + len(set(live) - set(after))] += 1

    model.correlate = counted
    model.run(streams)
    return kinds


def run_model(case):
    results = []
    for group in range(GROUPS):
        valid = np.concatenate((np.ones(case.length, dtype=bool),
                                np.zeros(TRAILING_CYCLES, dtype=bool)))
        model = group_model.Group(case.config, 0, check_bounds=False)
        results.append(model.run(valid, reliabilities(case, group)))
        assert results[-1].dropped == 0, f"{case.name}: group {group} drops in the model"
    streams = [[word for _, word in result.words] for result in results]
    top = Top(case.config)
    outcome = top.run(streams)
    assert not outcome.stuck, f"{case.name}: the merge waits at the end"
    case.records = [record.word() for record in outcome.records]
    case.words = [len(stream) for stream in streams]
    case.events = [sum(isinstance(word, Event) for word in stream) for stream in streams]
    case.kinds = operation_kinds(top, streams)
    return outcome


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_close_burst():
    # A run on track 15 holds the close pointer for 4,200 positions while 200
    # short regions on the even tracks 0 to 12 open behind it, one every 20
    # positions. When it ends they all fall due together and close back to
    # back, while single-piece events on the odd tracks 1 to 13 keep coming,
    # one every 5 positions over all four groups, each opening a region.
    runs = {15: [(100, 4299)]}
    for number in range(200):
        track = 2 * (number % 7)
        first = 120 + 20 * number
        runs.setdefault(track, []).append((first, first + 3))
    odd = (1, 5, 9, 13, 3, 7, 11)
    for number in range(240):
        track = odd[number % len(odd)]
        first = 4200 + 5 * number
        runs.setdefault(track, []).append((first, first + 1))
    return RateCase("close_burst", 5600, runs)


def dropouts(rng, first, last, pitch, shortest, longest, whole_segments):
    """All-track dropouts every pitch positions. With whole_segments a run
    that would cross a segment end is cut before it, so that every dropout
    gives exactly 16 events."""
    runs = {}
    start = first
    while start + longest < last:
        for track in range(TRACKS):
            length = rng.randint(shortest, longest)
            first = start
            end = start + length - 1
            if whole_segments and end // SEGMENT_LENGTH != start // SEGMENT_LENGTH:
                end = (start // SEGMENT_LENGTH + 1) * SEGMENT_LENGTH - 2
                first = min(start, end - 1)
            runs.setdefault(track, []).append((first, end))
        start += pitch
    return runs


def case_all_track(name, pitch, length, whole_segments, seed):
    rng = random.Random(seed)
    runs = dropouts(rng, 100, length - 100, pitch, 8, 20, whole_segments)
    return RateCase(name, length, runs, seed=seed)


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_case(directory, case):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "name.txt").write_text(case.name + "\n")
    config = case.config
    values = [config.close_gap, config.dropout_length, config.dropout_tracks,
              config.scratch_length, config.scratch_tracks, config.threshold,
              config.min_length, case.length + TRAILING_CYCLES, len(case.records)]
    values += case.events + [sum(case.kinds.values())]
    values += [case.kinds[kind] for kind in range(4)]
    (directory / "config.hex").write_text("".join(f"{value:x}\n" for value in values))
    for group in range(GROUPS):
        data = reliabilities(case, group)
        lines = []
        for row in data:
            word = 0
            for local in range(TRACKS_PER_GROUP):
                word |= int(row[local]) << (5 * local)
            lines.append(f"{word:05x}\n")
        (directory / f"reliability{group}.hex").write_text("".join(lines))
    lines = [f"{word:016x}\n" for word in case.records]
    (directory / "records.hex").write_text("".join(lines) or "0\n")


def replay(out):
    """Records of the bench against the model run on the words that the
    correlator took, which hold whatever order the FIFO writers chose."""
    failed = 0
    count = int((out / "cases.hex").read_text(), 16)
    for index in range(count):
        directory = out / f"case{index:02d}"
        streams = [[decode_word(int(line, 16)) for line in open(directory / f"taken{group}.hex")]
                   for group in range(GROUPS)]
        result = Top(CONFIG).run(streams)
        wanted = [record.word() for record in result.records]
        got = [int(line, 16) for line in open(directory / "got.hex")]
        name = (directory / "name.txt").read_text().strip()
        same = wanted == got and not result.stuck
        failed += not same
        print(f"{name}: {len(got)} records, the model gives {len(wanted)} on the words taken, "
              f"{'the same' if same else 'different'}")
    print(f"{count - failed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--replay", action="store_true")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    if arguments.replay:
        return replay(out)

    cases = [case_all_track("dropouts_200", 200, 4000, False, 200),
             case_close_burst(),
             case_all_track("dropouts_57", 57, 18000, False, 57),
             case_all_track("dropouts_52", 52, 9000, True, 52)]
    for index, case in enumerate(cases):
        run_model(case)
        write_case(out / f"case{index:02d}", case)
        rate = sum(case.events) / case.length
        print(f"case{index:02d} {case.name:<12} positions {case.length:>6}  records "
              f"{len(case.records):>4}  events {'/'.join(map(str, case.events))} "
              f"({rate:.3f} a position)  open {case.kinds[0]} extend {case.kinds[1]} "
              f"merge2 {case.kinds[2]} merge3 {case.kinds[3]}")
    (out / "cases.hex").write_text(f"{len(cases):x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
