# ----------------------------------------------------------------------------
# test_model.py  Hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import random
from dataclasses import replace
from pathlib import Path

import numpy as np

from detector import DIFFERENCE_BOUND, SPREAD_BOUND, Detector, detect
from formats import (CLASS_DROPOUT, CLASS_OTHER, CLASS_SCRATCH, MARKER_IDLE,
                     MARKER_PERIODIC, MARKER_START, MARKER_STOP, Config, Event,
                     HistoryEntry, Marker, Record, decode_record, decode_word,
                     detector_fill, detector_latency)
from group import Group, SlotEntry, Stop
from positions import POSITION_MODULUS, distance, earlier, is_after, is_before, later, wrap
from scenario import Case
from tape import Tape, ideal_levels, written_bits
from top import DefectLog, Top

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CONFIG = Config()


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def start_marker(position=0):
    return Marker(MARKER_START, position, position)


def periodic(key, watermark=None):
    return Marker(MARKER_PERIODIC, key, wrap(key + 1) if watermark is None else watermark)


def idle(key):
    return Marker(MARKER_IDLE, key, wrap(key + 1))


def piece(track, first, last, cont=0, minimum=3, trunc=0):
    return Event(track, first, wrap(last - first), minimum, cont, trunc)


def single_group(words, group=1):
    streams = [[] for _ in range(4)]
    streams[group] = [start_marker()] + words
    return streams


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def weak_case(runs, length=1200, valid=None, stops=None, start_position=0):
    tape = Tape(length, seed=9)
    for number, (tracks, first, last) in enumerate(runs):
        tape.add_weak_run(tracks, first, last, seed=number)
    return Case("test", tape, CONFIG, valid, stops, start_position)


# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

def test_modulo_compare_across_wrap():
    top = POSITION_MODULUS - 1
    assert is_before(top, 0)
    assert is_after(0, top)
    assert earlier(top, 5) == top
    assert later(top, 5) == 5
    assert distance(top, 3) == 4
    assert wrap(top + 10) == 9


def test_modulo_compare_half_range():
    half = 1 << 23
    assert is_before(0, half - 1)
    assert not is_before(0, half)
    assert not is_after(0, half)
    assert not is_before(7, 7)


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

def test_first_step_metrics():
    detector = Detector(tracks=1, depth=16)
    detector.step([16])
    # State 0 keeps d = 0 over d = -16 (24), state 2 takes d = +16 (-8) over d = 0.
    assert detector.metrics[0].tolist() == [0, 0, 504, 504]
    assert detector.reliabilities[0, :, 0].tolist() == [24, 24, 8, 8]
    assert detector.bits[0, :, 0].tolist() == [0, 0, 0, 0]


def test_tie_takes_x_zero():
    detector = Detector(tracks=1, depth=16)
    detector.step([8])
    assert detector.reliabilities[0, 2, 0] == 0
    assert detector.bits[0, 2, 0] == 0


def test_noiseless_reliability_is_sixteen():
    rng = random.Random(3)
    bits = np.stack([written_bits(rng, 2000) for _ in range(4)], axis=1)
    samples = np.stack([ideal_levels(bits[:, track]) for track in range(4)], axis=1)
    decided, reliabilities, _ = detect(samples, 16)
    settled = slice(detector_fill(16), 2000 - 17)
    assert (reliabilities[settled] == 16).all()
    assert (decided[settled] == bits[settled]).all()


def test_latency_and_fill():
    assert detector_latency(16) == 21
    assert detector_fill(16) == 37
    result = Group(CONFIG).run(np.ones(200, dtype=bool), Tape(200, seed=1).samples[:, :4])
    assert result.processed[0] == detector_fill(16) - detector_latency(16)
    first_marker = next(word for cycle, word in result.words if cycle >= 0)
    assert first_marker.key == 31 and first_marker.watermark == 32


def test_metric_bounds_on_workload():
    samples = []
    for group in range(4):
        words = read_hex(CASES / "workload" / f"samples_g{group}.hex")
        columns = [[((word >> (6 * track)) & 0x3F) - ((word >> (6 * track)) & 0x20) * 2
                    for track in range(4)] for word in words if word >> 24]
        samples.append(np.array(columns))
    length = min(len(columns) for columns in samples)
    _, _, detector = detect(np.hstack([columns[:length] for columns in samples]), 16)
    assert 0 < detector.largest_spread <= SPREAD_BOUND
    assert 0 < detector.largest_difference <= DIFFERENCE_BOUND


# ----------------------------------------------------------------------------
# Run detector and summarizer
# ----------------------------------------------------------------------------

def group_events(case, group):
    outcome = case.run()
    return [word for cycle, word in outcome.groups[group].words
            if cycle >= 0 and isinstance(word, Event)], outcome


def test_run_across_segment_end_gives_cont_piece():
    events, _ = group_events(weak_case([((1,), 240, 300)]), 0)
    assert events == [Event(1, 240, 15, 6, 1, 0), Event(1, 256, 44, 6, 0, 0)]


def test_run_ending_at_segment_end_has_no_last_piece():
    events, outcome = group_events(weak_case([((1,), 240, 255)]), 0)
    assert events == [Event(1, 240, 15, 6, 1, 0)]
    assert not outcome.hazards


def test_last_pieces_after_segment_end_take_second_entries():
    events, outcome = group_events(weak_case([((0, 1, 2, 3), 240, 256)]), 0)
    assert sorted(events, key=lambda event: (event.start, event.track)) == (
        [Event(track, 240, 15, 6, 1, 0) for track in range(4)]
        + [Event(track, 256, 0, 6, 0, 0) for track in range(4)])
    assert outcome.groups[0].second_entries == 3
    assert outcome.groups[0].dropped == 0
    assert len(outcome.records) == 1


def held_events(group, track):
    return [entry.event for entry in group.slots[track]]


def test_entry_taken_by_writer_frees_its_place():
    group = Group(CONFIG)
    first, second, third = piece(0, 10, 12), piece(0, 20, 22), piece(0, 30, 32)
    group.slots[0] = [SlotEntry(12, first), SlotEntry(22, second)]
    assert group.take_slot() == first
    group.write_slot(30, third)
    assert held_events(group, 0) == [second, third]
    assert group.result.dropped == 0
    group.write_slot(31, piece(0, 40, 42))
    assert held_events(group, 0) == [second, third]
    assert group.result.dropped == 1


# A dropout on all four tracks that ends at 7, a second piece on tracks 0
# and 2 that ends at 19, and a later run on tracks 1 and 3. Taken track by
# track in turn, the run on track 1 would leave before the piece on track 2
# and join both regions.
def test_writer_takes_head_written_first():
    group = Group(CONFIG)
    dropout = [piece(track, 0, 7) for track in range(4)]
    second = {track: piece(track, 16, 19) for track in (0, 2)}
    later_run = {track: piece(track, 50, 59) for track in (1, 3)}
    for track in range(4):
        group.write_slot(7, dropout[track])
    for track in (0, 2):
        group.write_slot(19, second[track])
    for track in (1, 3):
        group.write_slot(59, later_run[track])
    taken = [group.take_slot() for _ in range(9)]
    assert taken == dropout + [second[0], second[2], later_run[1], later_run[3], None]


def test_writer_orders_one_cycle_by_end_then_track():
    group = Group(CONFIG)
    top = POSITION_MODULUS - 1
    group.write_slot(3, piece(3, top - 40, top - 30))
    group.write_slot(4, piece(0, top - 6, 1))
    group.write_slot(4, piece(1, top - 3, top))
    group.write_slot(4, piece(2, top - 9, top - 2))
    group.write_slot(4, piece(3, top - 4, top))
    taken = [group.take_slot().track for _ in range(5)]
    assert taken == [3, 2, 1, 3, 0]


def test_stop_right_after_continued_piece_is_a_hazard():
    stop = Stop(last_cycle=255 + detector_latency(16))
    case = weak_case([((1,), 240, 300)])
    valid, data = case.group_inputs(0)
    result = Group(CONFIG).run(valid, data, [stop])
    events = [word for _, word in result.words if isinstance(word, Event)]
    assert events == [Event(1, 240, 15, 6, 1, 0)]
    assert len(result.hazards) == 1


def test_short_run_is_dropped_and_keeps_its_start():
    events, outcome = group_events(weak_case([((2,), 400, 400), ((2,), 255, 256)]), 0)
    assert events == [Event(2, 255, 1, 6, 0, 0)]
    assert outcome.records[0].start == 255


def test_marker_watermark_holds_open_run():
    outcome = weak_case([((0,), 100, 140)]).run()
    markers = {word.key: word for cycle, word in outcome.groups[0].words
               if cycle >= 0 and isinstance(word, Marker)}
    assert markers[127].watermark == 100
    assert markers[159].watermark == 160
    assert markers[127].offset == 28


def test_marker_key_from_held_events():
    group = Group(CONFIG)
    group.tracks[3].run_open = True
    group.tracks[3].piece_start = 97
    group.slots[1] = [SlotEntry(100, piece(1, 92, 99)), SlotEntry(101, piece(1, 90, 95))]
    group.last_position = 100
    marker = group.marker(MARKER_PERIODIC)
    assert (marker.key, marker.watermark) == (95, 90)
    assert decode_word(marker.word()) == marker


def idle_markers(valid):
    result = Group(CONFIG).run(valid, Tape(len(valid), seed=2).samples[:, :4])
    return [(cycle, word) for cycle, word in result.words
            if cycle >= 0 and isinstance(word, Marker) and word.kind == MARKER_IDLE]


def test_idle_marker_once_per_stretch():
    valid = np.ones(600, dtype=bool)
    valid[100:131] = False
    valid[200:300] = False
    valid[400:432] = False
    markers = idle_markers(valid)
    assert [cycle for cycle, _ in markers] == [232, 432]
    last = 199 - 31 - detector_latency(16)
    assert markers[0][1] == Marker(MARKER_IDLE, last, last + 1)


def test_idle_marker_before_fill_uses_start_position():
    valid = np.ones(1200, dtype=bool)
    valid[710:760] = False
    stop = Stop(last_cycle=500, ready_cycle=700)
    result = Group(CONFIG).run(valid, Tape(1200, seed=2).samples[:, :4], [stop])
    markers = [word for cycle, word in result.words
               if cycle > 700 and isinstance(word, Marker) and word.kind == MARKER_IDLE]
    assert markers == [Marker(MARKER_IDLE, 700, 701)]
    assert Marker(MARKER_START, 701, 701) in [word for _, word in result.words]


def test_stop_and_start_markers():
    valid = np.ones(1200, dtype=bool)
    stop = Stop(last_cycle=500, ready_cycle=700)
    result = Group(CONFIG).run(valid, Tape(1200, seed=2).samples[:, :4], [stop])
    markers = [word for cycle, word in result.words if isinstance(word, Marker)]
    last = 500 - detector_latency(16)
    assert Marker(MARKER_STOP, last, last + 1) in markers
    assert Marker(MARKER_START, 701, 701) in markers
    assert result.taken == 501 + (1200 - 701)


def test_history_entries_of_review_r1():
    case = weak_case([((4,), 2560, 2591), ((5,), 2550, 2860)], length=3200)
    history = case.run().groups[1].history
    assert history[(9, 1)][0] == HistoryEntry(9, 10, 6, 1, 246, 0)
    assert history[(10, 0)][0] == HistoryEntry(10, 32, 6, 1, 0, 0)
    assert history[(10, 1)][0] == HistoryEntry(10, 256, 6, 0, 0, 0)
    assert history[(11, 1)][0].count == 45


# ----------------------------------------------------------------------------
# Intake, correlator and region table
# ----------------------------------------------------------------------------

def test_review_r1_events_give_one_record():
    words = [periodic(2527), piece(1, 2550, 2559, cont=1), periodic(2559, 2550),
             piece(0, 2560, 2591), periodic(2591, 2560), periodic(2815, 2560),
             piece(1, 2560, 2815, cont=1), periodic(2847, 2816), piece(1, 2816, 2860),
             periodic(3000)]
    records = Top(CONFIG).run(single_group(words)).records
    assert records == [Record(CLASS_OTHER, 0, 0, 0x30, 3, 311, 2550)]


def test_review_r1_vectors_give_one_record():
    records = [decode_record(word) for word in read_hex(CASES / "review_r1" / "records.hex")]
    assert len(records) == 1
    assert records[0].tracks == 0x38 and records[0].start == 2550 and records[0].length == 311


def test_three_way_merge():
    words = [piece(1, 0, 255, cont=1), piece(0, 280, 290), piece(2, 280, 290),
             piece(1, 256, 300), piece(3, 300, 310), periodic(400)]
    top = Top(CONFIG)
    records = top.run(single_group(words)).records
    assert records == [Record(CLASS_DROPOUT, 0, 0, 0xF0, 3, 311, 0)]


def test_merged_slot_is_retired_and_skipped():
    words = [piece(0, 100, 110), piece(2, 100, 110), piece(1, 105, 120), periodic(200)]
    top = Top(CONFIG)
    top.run(single_group(words))
    assert len(top.result.records) == 1
    assert top.result.records[0].tracks == 0x70
    assert top.held == 0 and top.close_pointer == 2


def test_close_waits_for_watermark_past_gap():
    words = [piece(0, 100, 110), periodic(126, 126)]
    assert Top(CONFIG).run(single_group(words)).records == []
    words = [piece(0, 100, 110), periodic(127, 127)]
    assert len(Top(CONFIG).run(single_group(words)).records) == 1


def test_cont_piece_without_successor_does_not_join_far_run():
    words = [piece(1, 240, 255, cont=1), piece(1, 275, 285), periodic(400)]
    records = Top(CONFIG).run(single_group(words)).records
    assert [(record.start, record.length) for record in records] == [(240, 16), (275, 11)]
    words = [piece(1, 240, 255, cont=1), piece(1, 271, 285), periodic(400)]
    records = Top(CONFIG).run(single_group(words)).records
    assert [(record.start, record.length) for record in records] == [(240, 46)]


def test_close_gap_zero_acts_as_one():
    config = replace(CONFIG, close_gap=0)
    words = [piece(1, 200, 255, cont=1), periodic(255, 256), piece(1, 256, 270), periodic(400)]
    records = Top(config).run(single_group(words)).records
    assert [(record.start, record.length) for record in records] == [(200, 71)]
    words = [piece(1, 200, 230), piece(2, 231, 240), piece(3, 242, 250), periodic(400)]
    records = Top(config).run(single_group(words)).records
    assert [(record.start, record.length) for record in records] == [(200, 41), (242, 9)]


def test_far_event_opens_new_region():
    words = [piece(0, 100, 110), piece(0, 127, 130), periodic(300)]
    assert len(Top(CONFIG).run(single_group(words)).records) == 2
    words = [piece(0, 100, 110), piece(0, 126, 130), periodic(300)]
    assert len(Top(CONFIG).run(single_group(words)).records) == 1


def test_merge_order_by_key_and_group():
    streams = [[start_marker(), piece(0, 10, 20), periodic(100)],
               [start_marker(), piece(0, 12, 20), periodic(100)],
               [start_marker(), periodic(100)],
               [start_marker(), periodic(100)]]
    top = Top(CONFIG)
    top.run(streams)
    events = [(group, word) for group, word in top.result.merged if isinstance(word, Event)]
    assert [group for group, _ in events] == [0, 1]


def test_crossed_queues_do_not_wait():
    streams = [[start_marker(), piece(0, 30, 50), periodic(63)],
               [start_marker(), piece(0, 20, 40), periodic(63)],
               [], []]
    top = Top(CONFIG)
    top.run(streams)
    keys = [(group, word.key) for group, word in top.result.merged[2:]]
    assert keys == [(1, 40), (0, 50), (0, 63), (1, 63)]


def test_idle_groups_with_equal_keys_do_not_wait():
    streams = [[start_marker(), periodic(95), idle(100)] for _ in range(4)]
    top = Top(CONFIG)
    top.run(streams)
    assert not top.result.stuck
    assert len(top.result.merged) == 12
    assert [group for group, word in top.result.merged if word.kind == MARKER_IDLE] == [0, 1, 2, 3]


def test_event_with_equal_key_waits_on_lower_group():
    streams = [[start_marker(), periodic(50)],
               [start_marker(), piece(0, 40, 50), periodic(63)],
               [], []]
    top = Top(CONFIG)
    top.run(streams)
    assert top.result.stuck
    assert not any(isinstance(word, Event) for _, word in top.result.merged)


def test_member_without_head_blocks_merge():
    streams = [[start_marker(), piece(0, 10, 50)],
               [start_marker(), periodic(31)],
               [], []]
    top = Top(CONFIG)
    top.run(streams)
    assert top.result.stuck
    assert not any(isinstance(word, Event) for _, word in top.result.merged)


def test_length_saturates():
    words = []
    for index in range(70):
        words.append(piece(0, 500 * index, 500 * index + 499, cont=1))
    words.append(piece(0, 35000, 35010))
    words.append(periodic(40000))
    records = Top(CONFIG).run(single_group(words)).records
    assert len(records) == 1
    assert records[0].length == 32767 and records[0].start == 0


def test_full_table_closes_early():
    words = [piece(2 * (index % 2), 40 * index, 40 * index + 9) for index in range(257)]
    top = Top(CONFIG)
    top.run(single_group(words))
    records = top.result.records
    assert len(records) == 1
    assert records[0].early == 1 and records[0].start == 0
    assert top.held == 256


def test_classification_limits():
    top = Top(CONFIG)
    region = type("Region", (), {})()
    cases = [(0b111, 512, CLASS_DROPOUT), (0b111, 513, CLASS_OTHER),
             (0b11, 1024, CLASS_SCRATCH), (0b11, 1023, CLASS_OTHER),
             (0b111, 2000, CLASS_OTHER), (0b1, 100, CLASS_OTHER)]
    for tracks, length, kind in cases:
        region.tracks = tracks
        region.length = length
        assert top.classify(region) == kind


def test_defect_log_order_and_overrun():
    log = DefectLog()
    for number in range(300):
        log.write(number)
    assert log.read(300) == 300 - 248
    assert log.overrun == 300 - 248
    assert log.read(300) == 300 - 247
    assert log.unread(300) == 246


# ----------------------------------------------------------------------------
# Whole data path
# ----------------------------------------------------------------------------

def test_three_way_merge_from_samples():
    case = weak_case([((5,), 200, 300), ((4,), 280, 290), ((6,), 280, 290)])
    records = case.run().records
    assert records == [Record(CLASS_DROPOUT, 0, 0, 0x70, 6, 101, 200)]


def test_run_ending_at_segment_end_and_far_run_give_two_records():
    outcome = weak_case([((1,), 240, 255), ((1,), 275, 285)]).run()
    assert outcome.records == [Record(CLASS_OTHER, 0, 0, 0x2, 6, 16, 240),
                               Record(CLASS_OTHER, 0, 0, 0x2, 6, 11, 275)]
    assert not outcome.hazards


def test_merge_takes_every_word_after_valid_stops():
    outcome = weak_case([((5,), 200, 300)]).run()
    assert not outcome.top.stuck
    assert len(outcome.top.merged) == sum(len(result.words) for result in outcome.groups)
    idle_keys = [word.key for _, word in outcome.top.merged[-4:]]
    assert all(word.kind == MARKER_IDLE for _, word in outcome.top.merged[-4:])
    assert len(set(idle_keys)) == 1


def test_wrap_model():
    runs = [((4,), 2560, 2591), ((5,), 2550, 2860), ((3,), 2570, 2600)]
    offset = POSITION_MODULUS - 2560
    plain = weak_case(runs, length=3200).run().records
    wrapped = weak_case(runs, length=3200, start_position=offset).run().records
    assert len(plain) == 1
    assert wrapped == [Record(record.kind, record.early, record.trunc, record.tracks,
                              record.minimum, record.length, wrap(record.start + offset))
                       for record in plain]
    assert wrapped[0].start == POSITION_MODULUS - 10


def test_rules_case():
    import gen_cases
    case, outcome, problems = gen_cases.build_rules()
    assert problems == []
    assert case.config.min_length == 5 and case.config.close_gap == 0
    spans = {(record.tracks, record.start, record.length) for record in outcome.records}
    assert (0b11, 2850, 20) in spans
    assert (0b1, 2850, 10) not in spans and (0b100, 2880, 10) in spans and (0b1000, 2891, 10) in spans
    assert (1 << 10, 2559, 7) in spans
    assert all(result.second_entries > 0 for result in outcome.groups)
    for group, segment_end in gen_cases.RULES_ORDER_ENDS:
        assert gen_cases.slot_order(outcome, group, segment_end) == (1, 0)


def test_vectors_match_meta():
    for case in ("workload", "review_r1", "dense", "burst", "overflow", "rules", "wrap", "join_order"):
        meta = read_hex(CASES / case / "meta.hex")
        assert len(meta) == 24
        assert len(read_hex(CASES / case / "records.hex")) == meta[1]
        assert len(read_hex(CASES / case / "history.hex")) == meta[14]
        for group in range(4):
            assert len(read_hex(CASES / case / f"samples_g{group}.hex")) == meta[0]
            assert len(read_hex(CASES / case / f"events_g{group}.hex")) == meta[15 + group]
