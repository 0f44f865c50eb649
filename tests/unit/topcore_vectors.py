#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topcore_vectors.py  Event streams and expected records, core data path
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from formats import (CLASS_DROPOUT, CLASS_OTHER, CLASS_SCRATCH, GROUPS,  # noqa: E402
                     MARKER_INTERVAL, MARKER_PERIODIC, MARKER_START,
                     MARKER_STOP, SEGMENT_LENGTH, TRACKS_PER_GROUP, Config,
                     Event, Marker, decode_record)
from positions import wrap  # noqa: E402
from top import Top  # noqa: E402

# bench modes, as the testbench reads them
READY_ALWAYS = 0
READY_RANDOM = 1
READY_STRETCH = 2
GAPS_NONE = 0
GAPS_RANDOM = 1


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

@dataclass
class Case:
    name:        str
    config:      Config
    streams:     list
    ready_mode:  int = READY_ALWAYS
    gap_mode:    int = GAPS_NONE
    seed:        int = 1
    burst_check: int = 0
    rate_check:  int = 0
    records:     list = field(default_factory=list)
    closes:      list = field(default_factory=list)
    merges:      int = 0


def group_stream(runs, first, last, minimum=3, stop=True):
    """FIFO words of one group for runs {local track: [(start, last), ...]}.

    Positions are unwrapped integers from first to last. Pieces are cut at
    segment ends, markers follow every 32 positions, and a stop flushes the
    open runs as truncated pieces.
    """
    flagged = [set() for _ in range(TRACKS_PER_GROUP)]
    for track, spans in runs.items():
        for start, end in spans:
            flagged[track].update(range(start, end + 1))

    words = [Marker(MARKER_START, wrap(first), wrap(first))]
    piece_start = [None] * TRACKS_PER_GROUP

    def piece(track, start, end, cont, trunc):
        if end >= start:
            words.append(Event(track, wrap(start), end - start, minimum, cont, trunc))

    for position in range(first, last + 1):
        for track in range(TRACKS_PER_GROUP):
            if position in flagged[track]:
                if piece_start[track] is None:
                    piece_start[track] = position
                if position % SEGMENT_LENGTH == SEGMENT_LENGTH - 1:
                    piece(track, piece_start[track], position, 1, 0)
                    piece_start[track] = position + 1
            elif piece_start[track] is not None:
                piece(track, piece_start[track], position - 1, 0, 0)
                piece_start[track] = None
        if position % MARKER_INTERVAL == MARKER_INTERVAL - 1:
            opens = [start for start in piece_start if start is not None]
            watermark = min([position + 1] + opens)
            words.append(Marker(MARKER_PERIODIC, wrap(position), wrap(watermark)))

    if stop:
        for track in range(TRACKS_PER_GROUP):
            if piece_start[track] is not None:
                piece(track, piece_start[track], last, 0, 1)
        words.append(Marker(MARKER_STOP, wrap(last), wrap(last + 1)))
    return words


def split_runs(runs):
    """Global track runs {track: spans} into four groups of local tracks."""
    groups = [dict() for _ in range(GROUPS)]
    for track, spans in runs.items():
        groups[track // TRACKS_PER_GROUP][track % TRACKS_PER_GROUP] = spans
    return groups


def streams_for(runs, first, last, stop=True, minimum=3):
    return [group_stream(group, first, last, minimum, stop) for group in split_runs(runs)]


def tracks_mask(*tracks):
    return sum(1 << track for track in tracks)


def expect(case, wanted):
    got = [decode_record(word) for word in case.records]
    assert len(got) == len(wanted), f"{case.name}: {len(got)} records, {len(wanted)} expected\n{got}"
    for record, (kind, early, tracks, length, start) in zip(got, wanted):
        seen = (record.kind, record.early, record.tracks, record.length, record.start)
        assert seen == (kind, early, tracks, length, wrap(start)), f"{case.name}: {record} against {seen}"


def merges(result):
    return len(result.openings) - len(result.records) - result.open_at_end


def run_model(case):
    result = Top(case.config).run([list(stream) for stream in case.streams])
    assert not result.stuck, f"{case.name}: the merge waits on a group at the end of the streams"
    case.records = [record.word() for record in result.records]
    case.closes = [index for index, _ in result.closes]
    case.merges = merges(result)
    return result


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

CONFIG = Config()


def case_open_extend():
    runs = {5: [(100, 119)], 9: [(300, 340)], 10: [(305, 330)]}
    case = Case("open_extend", CONFIG, streams_for(runs, 0, 700))
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(5), 20, 100),
                  (CLASS_OTHER, 0, tracks_mask(9, 10), 41, 300)])
    return case


def case_merge():
    # Tracks 4 and 6 open separate regions that track 5 then joins (two
    # regions). Tracks 8, 10 and an early run of track 9 open three regions
    # that the second run of track 9 joins at once.
    runs = {4: [(100, 110)], 6: [(100, 112)], 5: [(98, 130)],
            9: [(400, 410), (412, 460)], 8: [(440, 450)], 10: [(445, 455)]}
    case = Case("merge", CONFIG, streams_for(runs, 0, 900))
    run_model(case)
    expect(case, [(CLASS_DROPOUT, 0, tracks_mask(4, 5, 6), 33, 98),
                  (CLASS_DROPOUT, 0, tracks_mask(8, 9, 10), 61, 400)])
    return case


def case_segment_cont():
    # A long run on track 3 (group 0) with a short one on track 4 (group 1):
    # the long run's cont piece at the segment end keeps the region open.
    runs = {3: [(9990, 10300)], 4: [(10000, 10031)]}
    case = Case("segment_cont", CONFIG, streams_for(runs, 9800, 10700))
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(3, 4), 311, 9990)])
    return case


def case_cont_end():
    # The first run on track 3 ends exactly at a segment end, so its cont
    # piece has no successor. The long run on track 15 holds the close
    # pointer, so the region is still open when the next run of track 3
    # starts past the close gap, and that run must open its own region.
    runs = {15: [(200, 800)], 3: [(400, 511), (540, 560)]}
    case = Case("cont_end", CONFIG, streams_for(runs, 0, 1000))
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(15), 601, 200),
                  (CLASS_OTHER, 0, tracks_mask(3), 112, 400),
                  (CLASS_OTHER, 0, tracks_mask(3), 21, 540)])
    return case


def case_gap_zero():
    # With a close gap of 0, which acts as 1, the marker at the segment end
    # must not close the region before the run's next piece, and a run on
    # the neighbour track that starts one past its end still joins.
    config = replace(CONFIG, close_gap=0)
    runs = {3: [(400, 600)], 4: [(601, 605)]}
    case = Case("gap_zero", config, streams_for(runs, 0, 800))
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(3, 4), 206, 400)])
    return case


def case_gap_zero_segment(name="gap_zero_segment", ready_mode=READY_ALWAYS, gap_mode=GAPS_NONE):
    # Close gap 0 at segment ends. Tracks 0 to 2 and tracks 3 to 5 (across
    # the group boundary) end their cont pieces together with unequal
    # successors. Track 7 ends at the segment end and track 8 of the next
    # group starts one past it. The second run of track 12 starts two past
    # the first one's cont piece, so it opens its own region.
    config = replace(CONFIG, close_gap=0)
    runs = {0: [(4081, 4096)], 1: [(4080, 4097)], 2: [(4079, 4098)],
            3: [(4340, 4352)], 4: [(4338, 4353)], 5: [(4336, 4354)],
            7: [(4085, 4095)], 8: [(4096, 4100)],
            12: [(4090, 4095), (4097, 4110)]}
    case = Case(name, config, streams_for(runs, 3900, 4600), ready_mode=ready_mode,
                gap_mode=gap_mode)
    run_model(case)
    expect(case, [(CLASS_DROPOUT, 0, tracks_mask(0, 1, 2), 20, 4079),
                  (CLASS_OTHER, 0, tracks_mask(7, 8), 16, 4085),
                  (CLASS_OTHER, 0, tracks_mask(12), 6, 4090),
                  (CLASS_OTHER, 0, tracks_mask(12), 14, 4097),
                  (CLASS_DROPOUT, 0, tracks_mask(3, 4, 5), 19, 4336)])
    return case


def case_close_gap():
    # Hand-written streams: one region ending at 119, and events that start
    # exactly at and just past its end plus the close gap.
    gap = CONFIG.close_gap
    stream0 = [Marker(MARKER_START, 0, 0),
               Event(1, 100, 19, 4, 0, 0),
               Marker(MARKER_PERIODIC, 127, 128),
               Event(2, 119 + gap, 5, 6, 0, 0),
               Event(3, 200, 4, 6, 0, 0),
               Marker(MARKER_PERIODIC, 220, 221),
               Event(3, 204 + gap + 1, 3, 7, 0, 0),
               Marker(MARKER_PERIODIC, 300, 301),
               Marker(MARKER_STOP, 300, 301)]
    case = Case("close_gap", CONFIG, [stream0, [], [], []])
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(1, 2), 25 + gap, 100),
                  (CLASS_OTHER, 0, tracks_mask(3), 5, 200),
                  (CLASS_OTHER, 0, tracks_mask(3), 4, 204 + gap + 1)])
    return case


def case_watermark():
    # A region closes on the marker whose watermark passes its end plus the
    # gap, not on the one before, and waits for the slowest member.
    gap = CONFIG.close_gap
    stream0 = [Marker(MARKER_START, 0, 0),
               Event(0, 100, 19, 9, 0, 0),
               Marker(MARKER_PERIODIC, 134, 119 + gap),
               Marker(MARKER_PERIODIC, 140, 120 + gap),
               Marker(MARKER_PERIODIC, 400, 401),
               Marker(MARKER_STOP, 400, 401)]
    stream1 = [Marker(MARKER_START, 0, 0),
               Marker(MARKER_PERIODIC, 200, 150),
               Marker(MARKER_PERIODIC, 400, 401),
               Marker(MARKER_STOP, 400, 401)]
    stream2 = [Marker(MARKER_START, 0, 0),
               Event(3, 150, 9, 1, 0, 0),
               Marker(MARKER_PERIODIC, 400, 401),
               Marker(MARKER_STOP, 400, 401)]
    case = Case("watermark", CONFIG, [stream0, stream1, stream2, []])
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(0), 20, 100),
                  (CLASS_OTHER, 0, tracks_mask(11), 10, 150)])
    return case


def case_flush():
    # Every group stops with regions still inside the close window, so they
    # close only because no group is left in the merge.
    runs = {2: [(500, 520)], 7: [(510, 530)], 13: [(600, 620)]}
    case = Case("flush", CONFIG, streams_for(runs, 0, 625))
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(2), 21, 500),
                  (CLASS_OTHER, 0, tracks_mask(7), 21, 510),
                  (CLASS_OTHER, 0, tracks_mask(13), 21, 600)])
    return case


def case_membership():
    # Group 3 never starts and group 2 leaves early, so regions close on the
    # watermarks of groups 0 and 1 alone. Group 1 stops and starts again.
    runs = {1: [(100, 150)], 6: [(700, 760)], 9: [(90, 99)]}
    streams = streams_for(runs, 0, 1200)
    streams[2] = group_stream({1: [(90, 99)]}, 0, 300)
    streams[3] = []
    restart = group_stream({2: [(900, 920)]}, 800, 1200)
    streams[1] = group_stream({2: [(700, 760)]}, 0, 780) + restart
    case = Case("membership", CONFIG, streams)
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(9), 10, 90),
                  (CLASS_OTHER, 0, tracks_mask(1), 51, 100),
                  (CLASS_OTHER, 0, tracks_mask(6), 61, 700),
                  (CLASS_OTHER, 0, tracks_mask(6), 21, 900)])
    return case


def case_write_wait():
    # Hand-written streams of groups 0 and 2. Track 1 extends the region of
    # track 0 at the close pointer, and the markers behind it pass that
    # region's first end plus the gap but not its new one. The event of
    # track 10 that follows merges the regions of tracks 9 and 11 and reads
    # the second of them in the cycle that the extend would write, so that
    # write waits, and the region at the close pointer must not close on its
    # old end meanwhile.
    gap = CONFIG.close_gap
    mark = 119 + gap + 2
    stream0 = [Marker(MARKER_START, 0, 0),
               Event(0, 100, 19, 5, 0, 0),
               Event(1, 118, 7, 6, 0, 0),
               Marker(MARKER_PERIODIC, mark - 2, mark - 1),
               Marker(MARKER_PERIODIC, mark - 1, mark),
               Marker(MARKER_PERIODIC, 300, 301),
               Marker(MARKER_STOP, 300, 301)]
    stream2 = [Marker(MARKER_START, 0, 0),
               Event(1, 100, 24, 7, 0, 0),
               Event(3, 101, 23, 7, 0, 0),
               Marker(MARKER_PERIODIC, mark - 1, mark),
               Event(2, mark, 13, 8, 0, 0),
               Marker(MARKER_PERIODIC, 300, 301),
               Marker(MARKER_STOP, 300, 301)]
    case = Case("write_wait", CONFIG, [stream0, [], stream2, []])
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(0, 1), 26, 100),
                  (CLASS_DROPOUT, 0, tracks_mask(9, 10, 11), mark + 14 - 100, 100)])
    return case


def case_table_full(name="table_full", ready_mode=READY_ALWAYS):
    # A long run on track 15 holds the close pointer while short regions on
    # tracks 0, 2, 4 and 6 open behind it, four every 24 positions.
    runs = {15: [(100, 2000)]}
    for track in (0, 2, 4, 6):
        runs[track] = [(start, start + 3) for start in range(120, 120 + 24 * 72, 24)]
    case = Case(name, CONFIG, streams_for(runs, 0, 2100), ready_mode=ready_mode)
    run_model(case)
    records = [decode_record(word) for word in case.records]
    early = [record for record in records if record.early]
    assert len(early) >= 1 and early[0].tracks == tracks_mask(15), f"{name}: no early close of track 15"
    return case


def case_burst(name="burst", ready_mode=READY_ALWAYS, gap_mode=GAPS_NONE):
    # Group 3's watermark sits at the start of the long track 15 run, so the
    # short regions behind it all close when its first piece moves it on.
    # In the lanes of tracks 8 to 10 the middle run ends last and merges the
    # regions of its neighbours, which leaves retired slots in the burst.
    runs = {15: [(1034, 1500)]}
    for lane, tracks in enumerate(((0, 1, 2), (4, 5), (8, 9, 10), (12,))):
        for start in range(1044 + 9 * lane, 1240, 36):
            for track in tracks:
                length = 16 if track == 9 else 14
                runs.setdefault(track, []).append((start, start + length - 1))
    case = Case(name, CONFIG, streams_for(runs, 0, 1800), ready_mode=ready_mode,
                gap_mode=gap_mode, burst_check=16)
    result = run_model(case)
    sizes = {}
    for index, _ in result.closes:
        sizes[index] = sizes.get(index, 0) + 1
    assert max(sizes.values()) >= 16, f"{name}: no burst of 16 closes"
    assert merges(result) >= 4, f"{name}: no retired slots"
    return case


def case_wrap():
    # Positions run through 2^24: a region across the wrap, and keys of
    # different groups on both sides of it.
    base = (1 << 24) - 700
    runs = {4: [(base + 680, base + 730)], 5: [(base + 690, base + 705)],
            11: [(base + 650, base + 660)], 12: [(base + 740, base + 760)]}
    case = Case("wrap", CONFIG, streams_for(runs, base, base + 1100), gap_mode=GAPS_RANDOM)
    run_model(case)
    expect(case, [(CLASS_OTHER, 0, tracks_mask(11), 11, base + 650),
                  (CLASS_OTHER, 0, tracks_mask(4, 5), 51, base + 680),
                  (CLASS_OTHER, 0, tracks_mask(12), 21, base + 740)])
    return case


def case_classes():
    # Dropout, scratch and other against narrow class limits, and a region
    # whose length saturates.
    config = replace(CONFIG, dropout_length=40, dropout_tracks=3, scratch_length=300,
                     scratch_tracks=1, close_gap=4)
    runs = {0: [(100, 130)], 1: [(100, 135)], 2: [(105, 120)],
            6: [(100, 500)],
            9: [(100, 140)], 10: [(100, 140)], 11: [(100, 141)],
            14: [(200, 33200)]}
    case = Case("classes", config, streams_for(runs, 0, 33400))
    run_model(case)
    expect(case, [(CLASS_DROPOUT, 0, tracks_mask(0, 1, 2), 36, 100),
                  (CLASS_OTHER, 0, tracks_mask(9, 10, 11), 42, 100),
                  (CLASS_SCRATCH, 0, tracks_mask(6), 401, 100),
                  (CLASS_SCRATCH, 0, tracks_mask(14), 32767, 200)])
    return case


def case_random(name, seed, length, density, ready_mode, gap_mode):
    rng = random.Random(seed)
    runs = {}
    for track in range(16):
        position = rng.randrange(0, 40)
        spans = []
        while position < length - 40:
            position += rng.randrange(1, density)
            size = rng.choice((1, 2, 3, 5, 8, 13, 40, 120, 300))
            spans.append((position, min(position + size - 1, length - 30)))
            position += size + 1
        runs[track] = spans
    config = replace(CONFIG, close_gap=rng.choice((0, 1, 8, 16, 40)))
    case = Case(name, config, streams_for(runs, 0, length), ready_mode=ready_mode,
                gap_mode=gap_mode, seed=seed)
    run_model(case)
    return case


def case_intake_rate():
    # Group 0 alone sends markers, one per position, so the intake takes a
    # word in every second cycle, its highest rate.
    stream0 = [Marker(MARKER_START, 0, 0)]
    stream0 += [Marker(MARKER_PERIODIC, position, position + 1) for position in range(1, 400)]
    stream0 += [Marker(MARKER_STOP, 400, 401)]
    case = Case("intake_rate", CONFIG, [stream0, [], [], []], rate_check=48)
    run_model(case)
    return case


def case_event_rate():
    # Group 0 alone sends regions of three tracks, an open and two extends
    # each, which close behind the later events. Every word is ready at
    # once, so the intake runs at one event in 3 cycles with the markers
    # passing in between, unless the closes hold the events back.
    runs = {}
    for start in range(300, 1400, 30):
        for track in (0, 1, 2):
            runs.setdefault(track, []).append((start, start + 7))
    streams = streams_for(runs, 0, 1600)
    case = Case("event_rate", CONFIG, [streams[0], [], [], []], rate_check=40)
    run_model(case)
    return case


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_case(directory, case):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "name.txt").write_text(case.name + "\n")
    config = case.config
    values = [config.close_gap, config.dropout_length, config.dropout_tracks,
              config.scratch_length, config.scratch_tracks, case.ready_mode,
              case.gap_mode, case.seed, case.burst_check, case.rate_check]
    values += [len(stream) for stream in case.streams] + [len(case.records)]
    (directory / "config.hex").write_text("".join(f"{value:x}\n" for value in values))
    for group, stream in enumerate(case.streams):
        lines = [f"{word.word():011x}\n" for word in stream]
        (directory / f"words{group}.hex").write_text("".join(lines))
    lines = [f"{word:016x}\n" for word in case.records]
    (directory / "records.hex").write_text("".join(lines))
    # merged word after which each record closes, so that the bench times
    # only records that fall due together
    lines = [f"{index:x}\n" for index in case.closes]
    (directory / "closes.hex").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)

    cases = [case_open_extend(), case_merge(), case_segment_cont(), case_cont_end(),
             case_gap_zero(), case_gap_zero_segment(),
             case_gap_zero_segment("gap_zero_segment_stalls", READY_RANDOM, GAPS_RANDOM), case_close_gap(),
             case_watermark(), case_write_wait(), case_flush(), case_membership(), case_classes(),
             case_wrap(), case_table_full(), case_burst(), case_intake_rate(), case_event_rate(),
             case_table_full("table_full_stalls", READY_STRETCH),
             case_burst("burst_stalls", READY_STRETCH, GAPS_RANDOM),
             case_random("random_dense", 11, 3000, 24, READY_RANDOM, GAPS_RANDOM),
             case_random("random_sparse", 12, 4000, 60, READY_ALWAYS, GAPS_RANDOM),
             case_random("random_stalls", 13, 3000, 10, READY_STRETCH, GAPS_NONE)]

    for index, case in enumerate(cases):
        write_case(out / f"case{index:02d}", case)
        print(f"case{index:02d} {case.name:<18} records {len(case.records):>4}  "
              f"merges {case.merges:>3}  gap {case.config.close_gap:>2}  "
              f"words {'/'.join(str(len(stream)) for stream in case.streams)}")
    (out / "cases.hex").write_text(f"{len(cases):x}\n")


if __name__ == "__main__":
    main()
